source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(TOP_DIR)/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Overflow is let through so that the repair below and the figures can still be read; the stage
# fails at its end if any remains, since the detailed router cannot clear it (top-route-8).
set congestion $::env(REPORTS_DIR)/congestion.rpt
set congestion_post_repair $::env(REPORTS_DIR)/congestion_post_repair.rpt
# the router writes a report only where congestion is left, so an earlier run's must not stand
file delete -force $congestion $congestion_post_repair
# The clock nets stay on the layers that the tree's wire estimate assumed; left on M2 and up, they
# came out about 300 ps slower than the tree had been built for (bank-route-9, first global route).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The clock nets route without their non-default rule: with it, the router spent its 30 rounds on the
# spine's overflow and then dropped the rule from one net at a time, 30 rounds each, for over two
# hours (runs/top-grt-probe-1.rst).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_report_file $congestion -congestion_iterations 30 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global-route parasitics
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing_helper -setup -max_iterations 1000
repair_timing_helper -hold -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_post_repair
check_placement -verbose

estimate_parasitics -global_routing
report_block_figures grt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# The guides come from the route after the repair, so its report judges the stage. The first route's
# report counts the 2D edges that it left over, which its layer assignment may still fit (bank-route-10:
# two edges over by one track, and a total overflow of 0 on every layer); it is counted for the record.
foreach report [list $congestion $congestion_post_repair] {
  set edges [expr {[file exists $report] ? [regexp -all {violation type} [read [open $report]]] : 0}]
  utl::info FLW 963 "[file tail $report]: $edges congested edges"
}
if {[file exists $congestion_post_repair] && [regexp {violation type} [read [open $congestion_post_repair]]]} {
  utl::error FLW 954 "global route leaves overflow, see [file tail $congestion_post_repair]"
}
