source [file join $::env(BLOCK_DIR) setup.tcl]

macro_clocks_disconnect fakeregfile_* $::macro_clock_pins

# the tree is routed on M4 and M5, far below the platform's clock wire estimate
set_wire_rc -clock -layer M5
