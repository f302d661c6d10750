set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
if {$corner eq "typ"} {
  foreach library $::env(ADDITIONAL_LIBS) {
    read_liberty $library
  }
}
# views of the placed bank, before its tree and routing exist, let the top place early
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
if {$stage eq "place"} {
  read_db $::env(RESULTS_DIR)/3_place.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# the views carry no driver, since write_timing_model would add its delay to every arc
set ::env(VIEWS_WITHOUT_DRIVER) 1
set ::env(FLOW_SCAN_FREE) 0
# The placed bank has no tree, so its views take the clock as ideal. Propagated, its clock net of 1,202
# loads read 2.3 ns of latency, and the port budgets that follow the tree put 2.55 ns of hold on fill_data.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(BLOCK_DIR)/func.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# the placed bank's views place the top, and the routed bank's build its tree and everything after
set views [file join $::env(PROJECT_DIR) build amo_bank [expr {$stage eq "place" ? "views" : "views_final"}]]
file mkdir $views
write_timing_model -library_name amo_bank_$corner -cell_name amo_bank [file join $views amo_bank_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) amo_bank.lef]
}
