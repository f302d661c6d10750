source [file join $::env(BLOCK_DIR) setup.tcl]

# chains by location, now that the flops have places
scan_stitch_chains [bus_ports scan_in] [bus_ports scan_out] BUFx2_ASAP7_75t_R

# buffers from timing-driven placement come without supply connections
global_connect
