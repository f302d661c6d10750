source $::env(TOP_DIR)/setup.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
