source $::env(TOP_DIR)/setup.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# With scan_en free in the flow, the scan links are timed at the functional clocks, and a link from a
# bank's lockup latch, which opens on the falling edge, into a reg_clk register has half a core cycle
# (-264 ps in top-cts-2, where repair spent its rounds on it). Sign-off times these links in the shift
# mode, at the shift clock; here they keep their hold checks, so that hold repair still covers them,
# and lose their setup checks, in the flow only.
set scan_inputs [get_pins -hierarchical */SI]
if {[llength $scan_inputs] == 0} {
  utl::error FLW 951 "no scan input pins found"
}
set_false_path -setup -to $scan_inputs
utl::info FLW 952 "setup checks dropped in the flow on [llength $scan_inputs] scan input pins"

estimate_parasitics -placement
# Setup repair gained 8 ps in its first 60 rounds and nothing in the next 950 (top-cts-3), so it gets
# 1,000 rounds; hold repair follows it in the same command.
repair_timing_helper -max_iterations 1000
detailed_placement
check_placement -verbose
report_block_figures cts
