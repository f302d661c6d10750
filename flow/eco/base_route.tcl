# The base's repair of transition and capacitance on its routed database, ahead of the last
# repair's Vt swaps (flow/eco/base.tcl): with parasitics extracted from the routed wires, nets over the
# functional SDC's limits get buffers and resized drivers, and the block is routed again over its kept
# guides, as in the production stepping's ECO (flow/eco/route.tcl). A buffer needs new wires, and routing
# only the touched nets stopped on DRT-1231 every time (eco-route-probe-1). With no net over a limit, the
# routed database passes through unchanged and nothing is routed.
# The global route now splits the nets of many loads before the detailed route
# (flow/amo_bank/global_route.tcl, flow/lib/split.tcl), so that this stage should find none; where the
# routed wires still break a limit, it mends them at the cost of a second route of the whole block
# (3 h 20 min at 12 threads on bank-eco-2).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(PROJECT_DIR) flow lib report.tcl]
source [file join $::env(PROJECT_DIR) flow lib split.tcl]
source [file join $::env(PROJECT_DIR) flow eco common.tcl]
eco_read_routed $::env(ECO_BASE_START) 5_3_eco_route_start.spef $::env(ECO_BASE_SDC)

eco_snapshot
report_block_figures start
corner_figures start
# The fanout count is left out: the SDC sets no fanout limit, and sta::max_fanout_violation_count
# crashed in CheckFanouts::check on this database (signal 11).
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set misses [electrical_misses]
puts "eco electrical start: $misses pins over a transition or capacitance limit"
# With ECO_REROUTE at 0 the stage does not route the block again: the misses are reported and left to
# the last repair's driver swaps (flow/eco/base.tcl), and the routed database passes unchanged.
if {$misses > 0 && [info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == 0} {
  report_check_types -max_slew -max_capacitance -violators
  utl::warn FLW 978 "$misses pins over a limit left to the driver swaps of the last repair; no second route"
}
if {$misses == 0 || ([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == 0)} {
  # The start's file is copied and not written from this session: the extraction rewrites the wires in
  # memory (38,501 of 38,505 nets of bank-route-15, _00017_ from 73 shapes to 14), and a database written
  # after it gave sign-off 15,528 M2 minimum-area markers on a route that had left none (probe rcx).
  utl::info FLW 989 "$misses pins over an electrical limit: the routed database passes unchanged"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_BASE_START) $::env(RESULTS_DIR)/$::env(ECO_ROUTED)
} else {
  # buffers and resizing on the data nets, the clock tree frozen
  set frozen [eco_freeze_clock]
  remove_fillers
  log_cmd global_route -start_incremental
  # A net over the limit on its routed wires is split first: its loads, bisected by place into groups
  # of at most ECO_SPLIT_LOADS, each get a buffer at their centre (flow/lib/split.tcl).
  set split [split_nets [slew_violator_nets] $::env(ECO_SPLIT_LOADS) $::env(ECO_SPLIT_BUFFER) split]
  puts "eco split: $split nets split, [electrical_misses] pins over a limit, [changes] changes"
  # The routed parasitics stand for the nets that exist; a new buffer's nets are estimated without wires
  # (EST-0027), and the route that follows moves every wire, so the repair keeps a margin below the limits.
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  corner_figures design
  puts "eco electrical repaired: [electrical_misses] pins over a limit on the estimate, [changes] changes"

  # place only the changed cells; every net's wires go and the block is routed again over its guides
  eco_finish $frozen {SIGNAL} 5_3_eco_placed.odb
  set ::eco_in_session 1
  source [file join $::env(PROJECT_DIR) flow eco route.tcl]
}
