source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The stock step's global route had not cleared the overflow after five of its thirty extra rounds,
# eight minutes in (top-route-1), and its later incremental routes stop on overflow (as the bank's
# did, bank-route-5). As in the bank's own step, five rounds are run, congestion is let through and
# the detailed router makes the detours; no repair follows here.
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
