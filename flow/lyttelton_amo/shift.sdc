source /opt/signoff/sdc.tcl

# core clock at tester speed
# The register clock gate is held open by scan_mode, so reg_clk registers shift on core_clk itself.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 200 [current_design]

set core_edge [at_mean_arrival core_clk]

# every port at tester speed
set inputs [delete_from_list [all_inputs] [get_ports {core_clk core_rst_n reg_rst_n}]]
set_input_delay {*}$core_edge -max 3000 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 3000 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# resets
# Both reset pins are asynchronous and feed only their two-stage synchronizers, which take scan data in
# this mode. The pins keep the bound of the functional mode and no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
