source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join $::env(BLOCK_DIR) setup.tcl]
source [file join $::env(PROJECT_DIR) flow lib split.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Overflow is let through so that the repair below and the figures can still be read; the stage
# fails at its end if any remains, since the detailed router cannot clear it (bank-route-1).
set congestion $::env(REPORTS_DIR)/congestion.rpt
set congestion_post_repair $::env(REPORTS_DIR)/congestion_post_repair.rpt
# the router writes a report only where congestion is left, so an earlier run's must not stand
file delete -force $congestion $congestion_post_repair
# The clock nets stay on the layers that the tree's wire estimate assumed; left on M2 and up, they
# came out about 300 ps slower than the tree had been built for (bank-route-9, first global route).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $congestion -congestion_iterations 30 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics. Slew is repaired 45% inside the limit, to 110 ps. After a repair to
# the limit on this estimate the extracted slews of bank-route-9 reached 232 ps against 200, and after a
# repair to 160 ps bank-route-15's routed database held 874 pins over the production stepping's 140 ps,
# which its ECO could not mend without buffers and a second route of the whole block (eco-prod-2). On
# those pins the extracted slew was 1.16 times this estimate at the median and 1.43 at the 90th
# percentile, and 109 of them read 110 ps or less here (grt-trial-1). Aims of 160, 120, 110 and 100 ps
# on bank-route-15's tree database ended this stage at +13, +13, +16 and under +5 ps of setup, with
# 38,220, 38,740, 39,260 and more cells (grt-trial-1).
set ::env(SLEW_MARGIN) 45
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# A data net of more than 12 loads with a pin over 110 ps on this estimate (the repair's aim above) is
# split into load groups of at most 12, each behind a buffer at its centre (flow/lib/split.tcl), before the detailed route lays its wires. On bank-route-14 one buffer of
# placement's repair drove 50 pins and another net 80; their routed wires reached 228 ps against 200
# where this estimate had them inside the limit, and the repair on the routed database then needed a
# second route of the whole block (bank-eco-2, 3 h 20 min). The split comes before the setup repair,
# so that the repair times the new buffers, and again after it, for a buffer that it removed.
proc split_slow_nets {label} {
  global_route -start_incremental
  set count [split_nets [slow_nets 110 200] 12 BUFx4f_ASAP7_75t_SL grt_${label}]
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  utl::info FLW 944 "$label: $count nets of more than 12 loads over 110 ps split into load groups"
}
split_slow_nets split

# Here the margin is 30 ps, since bank-route-9 lost 20 ps from this estimate to the extracted
# parasitics (-8 ps here, -28 ps at sign-off); the rounds are bounded, since on bank-fp-2 setup
# repair stalled at -46 ps on one clock-gate enable for over a thousand rounds.
set ::env(SETUP_SLACK_MARGIN) 30
repair_timing_helper -setup -max_iterations 300
# A data net of more than 16 loads on a setup path with less than the 30 ps margin is split into load
# groups of at most 12 as well, and setup is repaired again (flow/lib/split.tcl). On bank-route-15 the
# worst path at sign-off (+1.9 ps) took its largest stage, 101 ps, from one buffer of 39 loads whose slew
# stayed inside every limit, and every cell of the path was already of the fastest Vt.
global_route -start_incremental
set count [split_nets [critical_fanout_nets 16 30] 12 BUFx4f_ASAP7_75t_SL grt_crit]
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
utl::info FLW 945 "$count nets of more than 16 loads on setup paths under 30 ps split into load groups"
repair_timing_helper -setup -max_iterations 300
# Setup repair loads the nets that repair_design had mended: on bank-route-10 it swapped 2,494 cells to
# a faster Vt, whose inputs are larger (most at the fast corner), and cloned 31, and three nets of
# elem_set's fan-out to the tag copies reached 237 ps against 200 at the fast corner. Slew, capacitance
# and fan-out are repaired again after it.
repair_design_helper
split_slow_nets resplit
# Hold is repaired 12 ps past zero here: bank-route-10 was repaired to 10 ps and came to +2.4 ps at the
# fast corner at sign-off, and bank-route-11, repaired to 13.8 ps, came to +8.8 ps. At 15 ps the repair
# stalls at 13.2 ps on one endpoint and adds buffers that gain nothing, about one a round: bank-route-12
# reached 12.1 ps by its 430th round and ended after 1,030 rounds in 733 s, and with the macros' own
# clock buffers the repair ran into its cap of 2% of the cells (RSZ-0060), which stops the stage.
set ::env(HOLD_SLACK_MARGIN) 12
repair_timing_helper -hold -max_buffer_percent 2
# The hold buffers come after the last slew repair. The block is then routed afresh: the incremental
# route after the hold repair gave nets near the south pin edge detours, and fill_data[52], whose
# cells lie within 7 um of its port, read 25 fF and 210 ps on its port net and -175 ps of setup on
# that route's guides, against 0.0 ps for the whole block on a fresh route of the same database.
repair_design_helper
detailed_placement
global_route -congestion_iterations 30 -allow_congestion -verbose

# The fresh route left setup at 0.0 ps and one 2D edge over by a track, so setup is repaired once
# more, mostly by resizing in place, and its incremental route, which moves few nets, is the one
# judged for overflow.
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations 300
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
  utl::info FLW 943 "[file tail $report]: $edges congested edges"
}
if {[file exists $congestion_post_repair] && [regexp {violation type} [read [open $congestion_post_repair]]]} {
  utl::error FLW 942 "global route leaves overflow, see [file tail $congestion_post_repair]"
}
