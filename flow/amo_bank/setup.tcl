foreach library {clock pins report scan} {
  source [file join $::env(PROJECT_DIR) flow lib $library.tcl]
}

set ::scan_enable_port scan_en
set ::macro_clock_pins {rclk wclk}
