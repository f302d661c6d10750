source $::env(TOP_DIR)/setup.tcl

# chains by location, now that the flops have places
scan_top_stitch [bus_ports scan_in] [bus_ports scan_out] scan_en core_clk {*u_sync.stage1*} \
  u_clock_divider.u_gate.u_icg DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# latches and buffers come without supply connections
global_connect
