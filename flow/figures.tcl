# slow-corner figures and worst paths of one database, for the run records
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FIGURES_ODB)
read_sdc $::env(FIGURES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach library [glob -nocomplain [file join $::env(PROJECT_DIR) flow lib report.tcl]] {
  source $library
}
estimate_parasitics -placement

report_block_figures [file rootname [file tail $::env(FIGURES_ODB)]]
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
