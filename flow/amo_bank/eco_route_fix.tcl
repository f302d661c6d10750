# Mends of the markers that the routed repair's second route leaves (flow/eco/base_route.tcl, whose
# route is flow/eco/route.tcl), as the first route's are mended (flow/amo_bank/route_fix.tcl): by
# recorded edits of single wires (flow/amo_bank/eco_route_mends.tcl) and the router's checker round
# each. Where the repair passed its start through unchanged, no route ran and the database is copied.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] wire_edit.tcl]
source [file join [file dirname [info script]] mend.tcl]

# the stage's files; each may be named otherwise for a trial
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set start [setting MEND_START 5_3_eco_route.odb]
set unrouted [setting MEND_UNROUTED 5_3_fix.odb]
set report [setting MEND_REPORT $::env(REPORTS_DIR)/eco_route_drc.rpt]
set mends_file [setting MEND_RECORD [file join [file dirname [info script]] eco_route_mends.tcl]]
set written [setting MEND_WRITTEN 5_3_eco_route_fixed.odb]
set fixed $::env(REPORTS_DIR)/5_3_eco_route_fix_drc.rpt

set start_path $::env(RESULTS_DIR)/$start
if {![file exists $start_path]} {
  utl::error FLW 968 "no database of the routed repair: $start_path"
}
if {![catch {exec cmp -s $start_path $::env(RESULTS_DIR)/$unrouted}]} {
  utl::info FLW 969 "the routed repair passed its start through unchanged: no route to mend"
  file copy -force $start_path $::env(RESULTS_DIR)/$written
} else {
  # the route's report is written after the repair's start, and an older one is a former run's
  if {![file exists $report] || [file mtime $report] < [file mtime $::env(RESULTS_DIR)/$unrouted]} {
    utl::error FLW 970 "no report of the routed repair's route newer than its start: $report"
  }
  source $mends_file
  read_db $start_path
  set markers [wire_edit::read_markers $report]
  utl::info FLW 967 "the routed repair's route left [llength $markers] markers"
  if {[llength $markers] > 0} {
    mend_markers $markers $::eco_route_mends $fixed
  }
  write_db $::env(RESULTS_DIR)/$written
}
