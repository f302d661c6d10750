source $::env(TOP_DIR)/setup.tcl

# setup repair on the legal placement; hold waits for the propagated clock after the tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_block_figures place
