# The base's repair of transition and capacitance on its routed database, ahead of the last
# repair's Vt swaps (flow/eco/base.tcl): with parasitics extracted from the routed wires, nets over the
# functional SDC's limits get buffers and resized drivers, and the block is routed again over its kept
# guides, as in the production stepping's ECO (flow/eco/route.tcl). A buffer needs new wires, and routing
# only the touched nets stopped on DRT-1231 every time (eco-route-probe-1). With no net over a limit, the
# routed database passes through unchanged and nothing is routed.
# The cause it mends: on bank-route-14 placement's repair left one buffer (place6306) driving 50 pins,
# whose routed net reaches 228 ps at the slow corner where the global route's estimate stayed under
# 200 ps, so the repair on global-route parasitics saw nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_BASE_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(PROJECT_DIR) flow lib report.tcl]
source [file join $::env(PROJECT_DIR) flow eco common.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics, read for each corner (read once, the fast corner's hold came out 6 ps off)
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_3_eco_route_start.spef
log_cmd write_spef $spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
}
# the functional constraints on the routed tree, as in flow/eco/base.tcl
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 0
log_cmd read_sdc $::env(ECO_BASE_SDC)
set_propagated_clock [all_clocks]

eco_snapshot
report_block_figures start
corner_figures start
# The fanout count is left out: the SDC sets no fanout limit, and sta::max_fanout_violation_count
# crashed in CheckFanouts::check on this database (signal 11).
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
# the loads' groups: bisected across the wider spread of their places until none has more than max
proc bisect_loads {loads max} {
  if {[llength $loads] <= $max} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $max] [bisect_loads [lrange $sorted $half end] $max]
}

# Splits each data net with a pin over the transition limit and more than max loads; returns the count.
proc split_slow_nets {max buffer} {
  set nets [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        utl::error FLW 990 "slew violator $name not found"
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      lappend loads [list $pin {*}$location]
    }
    if {[llength $loads] <= $max} {
      continue
    }
    set groups [bisect_loads $loads $max]
    set index 0
    foreach group $groups {
      set x [expr {([tcl::mathfunc::min {*}[lmap load $group {lindex $load 1}]] + [tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}[lmap load $group {lindex $load 2}]] + [tcl::mathfunc::max {*}[lmap load $group {lindex $load 2}]]) / 2}]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      log_cmd insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name split_${count}_$index -net_name split_${count}_${index}_net
      incr index
    }
    puts "eco split: $name, [llength $loads] loads in [llength $groups] groups"
    incr count
  }
  return $count
}

set misses [electrical_misses]
puts "eco electrical start: $misses pins over a transition or capacitance limit"
if {$misses == 0} {
  utl::info FLW 989 "no pin over an electrical limit: the routed database passes unchanged"
  write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTED)
} else {
  # buffers and resizing on the data nets, the clock tree frozen
  set frozen [eco_freeze_clock]
  remove_fillers
  log_cmd global_route -start_incremental
  # A net over the limit on its routed wires is split first: its loads, bisected by place into groups
  # of at most ECO_SPLIT_LOADS, each get a buffer at their centre. Left to repair_design, place6306's
  # net kept 35 of its 50 loads, and the timer, which still reads the routed wire of all 50 for them,
  # counted them over the limit as before (probe on bank-route-14's database).
  set split [split_slow_nets $::env(ECO_SPLIT_LOADS) $::env(ECO_SPLIT_BUFFER)]
  puts "eco split: $split nets split, [electrical_misses] pins over a limit, [changes] changes"
  # The routed parasitics stand for the nets that exist; a new buffer's nets are estimated without wires
  # (EST-0027), and the route that follows moves every wire, so the repair keeps a margin below the limits.
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  corner_figures design
  puts "eco electrical repaired: [electrical_misses] pins over a limit on the estimate, [changes] changes"

  # place only the changed cells; every net's wires go and the block is routed again over its guides
  eco_finish $frozen {SIGNAL} 5_3_eco_placed.odb
  set ::eco_in_session 1
  source [file join $::env(PROJECT_DIR) flow eco route.tcl]
}
