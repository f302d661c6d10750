# Mends of router markers by recorded wire edits (flow/amo_bank/wire_edit.tcl), and the router's
# checker on a window round each marker after the mends. The checker, run alone, marks false spacing
# and end-of-line markers along the edges of its own tiles (630 markers over the whole of
# bank-route-18's database, where the router's last round left one), and a second run in one session
# reads the wires as the first found them; so it runs after all the mends, on a window of 1.5 um round
# each marker, where it must find nothing. A marker without a recorded mend stops the stage. The first
# route's stage (flow/amo_bank/route_fix.tcl) holds the same steps inline: an edit of that file starts
# the bank's routed repair, a route of the whole block, again.
#
# mends: a dict keyed by the marker as wire_edit::read_markers gives it, each value a dict of net and
# moves (flow/amo_bank/route_mends.tcl); fixed: the checker's report file. Returns the markers mended.
proc mend_markers {markers mends fixed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach marker $markers {
    if {![dict exists $mends $marker]} {
      utl::error FLW 974 "no recorded mend for the marker: $marker"
    }
    set mend [dict get $mends $marker]
    set net [$block findNet [dict get $mend net]]
    if {$net eq "NULL"} {
      utl::error FLW 975 "net of a mend not found: [dict get $mend net]"
    }
    set moved [wire_edit::move_points $net [dict get $mend moves]]
    utl::info FLW 976 "mended [dict get $mend net]: $moved points moved"
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x0 y0 x1 y1]} {
      utl::error FLW 977 "no box in the marker: $marker"
    }
    lappend windows [list [expr {round(($x0 - 1.5) * $dbu)}] [expr {round(($y0 - 1.5) * $dbu)}] \
      [expr {round(($x1 + 1.5) * $dbu)}] [expr {round(($y1 + 1.5) * $dbu)}]]
  }
  foreach window $windows {
    file delete -force $fixed
    drt::check_drc -box $window -output_file $fixed
    if {![file exists $fixed]} {
      utl::error FLW 972 "the checker wrote no report for the window $window"
    }
    set after [wire_edit::read_markers $fixed]
    if {[llength $after] > 0} {
      utl::error FLW 973 "[llength $after] markers in the window $window after the mends: $after"
    }
    utl::info FLW 971 "no marker in the window $window after the mends"
  }
  return [llength $markers]
}
