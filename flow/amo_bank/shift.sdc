create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have only a typical view, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# port environment
# the views are written without a driver, because write_timing_model would add its delay to every arc
if {!([info exists ::env(VIEWS_WITHOUT_DRIVER)] && $::env(VIEWS_WITHOUT_DRIVER) eq "1")} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 200 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port at tester speed
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
