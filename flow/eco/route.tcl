# the repaired database, and the routed one that the stage writes
set placed [expr {[info exists ::env(ECO_PLACED)] ? $::env(ECO_PLACED) : "eco_placed.odb"}]
set routed [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "6_1_fill.odb"}]
# The repair's session routes the database in place (flow/eco/eco.tcl sources this file). The router,
# given a routed database, routes every net that has a guide over its wires again (629,559 violations at
# 30% of the first round on a trial ECO of bank-route-9, in the repair's session as in one of its own),
# so the wires of every net, the clock's too, are destroyed, their guides kept, and the block is routed
# anew; the clock nets keep their cells and their non-default rule.
if {![info exists ::eco_in_session]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$placed
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$routed
