# Mends of the markers that the detailed route leaves, on the router's database.
#
# A second detailed route is no remedy on this block: the router, started on a routed database,
# routes every net again from its first round (bank-route-18's second route: a full first round at
# the pace of the first route, then DRT-1231 on pins that the first route had reached), which is
# hours for one marker. Each marker left is mended instead by a recorded edit of one net's wire
# (flow/amo_bank/route_mends.tcl): points of the wire move to a free track and the wire is written
# again path by path. The router's own checker then runs on a window round each marker after the
# mends. A marker without a recorded mend stops the stage. Without markers the database
# passes through as it is; the sign-off's routing and layout checks judge the whole block.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
# the recorded mends, and the database written; both may be named otherwise for a trial of the stage
set mends_file [expr {[info exists ::env(ROUTE_MENDS)] ? $::env(ROUTE_MENDS) \
  : [file join [file dirname [info script]] route_mends.tcl]}]
set written [expr {[info exists ::env(ROUTE_FIX_ODB)] ? $::env(ROUTE_FIX_ODB) : "5_3_fix.odb"}]
source $mends_file
source [file join [file dirname [info script]] wire_edit.tcl]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 989 "no report of the detailed route: $report"
}
set markers [wire_edit::read_markers $report]
utl::info FLW 990 "the detailed route left [llength $markers] markers"
set fixed $::env(REPORTS_DIR)/5_route_fix_drc.rpt
file delete -force $fixed

if {[llength $markers] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach marker $markers {
    if {![dict exists $::route_mends $marker]} {
      utl::error FLW 994 "no recorded mend for the marker: $marker"
    }
    set mend [dict get $::route_mends $marker]
    set net [$block findNet [dict get $mend net]]
    if {$net eq "NULL"} {
      utl::error FLW 995 "net of a mend not found: [dict get $mend net]"
    }
    set moved [wire_edit::move_points $net [dict get $mend moves]]
    utl::info FLW 996 "mended [dict get $mend net]: $moved points moved"
    # The router's checker, run alone, marks false spacing and end-of-line markers along the edges of
    # its own tiles (630 markers over the whole of bank-route-18's database, where the router's last
    # round left one), and a second run in one session reads the wires as the first found them; so it
    # runs once, after the mend, on a window of 1.5 um round the marker, where it must find nothing.
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x0 y0 x1 y1]} {
      utl::error FLW 988 "no box in the marker: $marker"
    }
    lappend windows [list [expr {round(($x0 - 1.5) * $dbu)}] [expr {round(($y0 - 1.5) * $dbu)}] \
      [expr {round(($x1 + 1.5) * $dbu)}] [expr {round(($y1 + 1.5) * $dbu)}]]
  }
  foreach window $windows {
    file delete -force $fixed
    drt::check_drc -box $window -output_file $fixed
    if {![file exists $fixed]} {
      utl::error FLW 997 "the checker wrote no report for the window $window"
    }
    set after [wire_edit::read_markers $fixed]
    if {[llength $after] > 0} {
      utl::error FLW 998 "[llength $after] markers in the window $window after the mends: $after"
    }
    utl::info FLW 991 "no marker in the window $window after the mends"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$written
