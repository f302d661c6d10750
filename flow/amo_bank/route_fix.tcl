# A second detailed route on the router's database where its rounds stopped gaining with markers left
# (bank-route-10: 17, 10, 9 and 9 over the last four rounds, among them a short of a signal to VSS on M3).
# A router started anew on a routed database rips up and routes again round its markers, with its
# first round's wider reach. Without markers the database passes through as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 989 "no report of the detailed route: $report"
}
set markers [regexp -all {violation type} [read [open $report]]]
utl::info FLW 990 "the detailed route left $markers markers"
set fixed $::env(REPORTS_DIR)/5_route_fix_drc.rpt
file delete -force $fixed
if {$markers > 0} {
  set arguments [list -droute_end_iter $::env(ROUTE_FIX_ITERATIONS) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_fix.log]
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  # A router started on a routed database can stop in its first round with DRT-1231 on a pin that it
  # reached before (bank-route-18: a scan enable pin, whose access the pin_access command alone finds).
  # The wires of that pin's net are removed and the route is started again over the net's guides.
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 4} {
      error $message
    }
    foreach {line name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 992 "pin $name not found"
      }
      set net [$iterm getNet]
      utl::info FLW 993 "removing the wires of [$net getName] for $name"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set left [expr {[file exists $fixed] ? [regexp -all {violation type} [read [open $fixed]]] : 0}]
  utl::info FLW 991 "the second route left $left markers"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_fix.odb
