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
set view [file join $views amo_bank_$corner.lib]
write_timing_model -library_name amo_bank_$corner -cell_name amo_bank $view
# The model's clock-tree paths follow the clock through its wires even where the clock is ideal: on the
# placed bank, one net to every register, they read 547.8 ps at least and 3,670.1 ps at most at the
# slow corner (bank-pins-1), and the top's placement took the least of them off every bank input's
# required time. The placed bank's views take the tree as zero, as their ideal setup and output arcs do:
# the top's tree later balances each bank's pin early by the routed bank's own tree.
if {$stage eq "place"} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]+("\);)}
  set count [regsub -all $pattern $text {\10\20\3} text]
  if {$count != 2} {
    utl::error FLW 939 "$count clock-tree path groups in $view, expected 2 (min and max)"
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  utl::info FLW 938 "clock-tree paths of the placed bank's $corner view set to zero"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) amo_bank.lef]
}
