source $::env(TOP_DIR)/setup.tcl

# the tree is routed on M4 and above, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5

# The tree builder balances each gated branch by the latency that timing gives its sinks. Behind the
# divider's gate the sinks belong to the generated clock reg_clk, in which the builder finds no path
# from core_clk (CTS-0179), takes their latency as nothing and put 40 delay buffers ahead of the gate
# (top-cts-1). Without the generated clock, core_clk runs through the gate and the branch is balanced
# like any other; the clock tree step reads the constraints again once the tree is built.
delete_generated_clock [get_clocks reg_clk]
