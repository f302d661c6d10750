source [file join $::env(BLOCK_DIR) setup.tcl]

macro_clocks_reconnect

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_block_figures cts
