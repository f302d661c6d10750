source [file join $::env(BLOCK_DIR) setup.tcl]
source [file join $::env(PROJECT_DIR) flow lib clock_balance.tcl]

macro_clocks_reconnect
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# gated branches shallower than the deepest are brought to the free registers' median
# later passes catch branches that one step of delay left short
# and the register files' clock pins to the same median, one buffer a macro a pass
# A BUFx4 driving a register file's two clock pins gave 162 ps at its output (eco-prod-3), which the
# timer reads as a data pin against the production stepping's 140 ps, so those chains use BUFx8.
foreach pass {1 2 3 4 5 6 7 8} {
  set added [clock_gate_balance BUFx4_ASAP7_75t_L 18 10]
  incr added [macro_clock_balance $::macro_clock_pins BUFx8_ASAP7_75t_L 18 10]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_block_figures cts
