source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The stock step's global route had not cleared the overflow after five of its thirty extra rounds,
# eight minutes in (top-route-1), and its later incremental routes stop on overflow (as the bank's
# did, bank-route-5). As in the bank's own step, five rounds are run, congestion is let through and
# the detailed router makes the detours; no repair follows here.
# Once it cannot clear the overflow, the router drops the clock nets' double spacing one net a round
# and starts again (GRT-0273, top-route-2, as in the bank's bank-route-2), so it is dropped on all at
# once, as the bank's route_pre.tcl does.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 953 "took the non-default rule off $cleared clock nets"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
