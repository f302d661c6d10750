# Load groups for data nets of many loads: a net's loads are bisected by place into groups of at most a
# given size, and each group gets a buffer of its own at its centre. The bank's global route splits the
# nets of many loads before the detailed route (flow/amo_bank/global_route.tcl); the repairs on a routed
# database split the nets over the transition limit (flow/eco/base_route.tcl, flow/eco/eco.tcl).
# Cause: on bank-route-14 placement's repair left one buffer (place6306) driving 50 pins, whose routed
# net reached 228 ps at the slow corner where the global route's estimate stayed under 200 ps; left to
# repair_design on the routed database, that net kept 35 of its 50 loads, and the timer, which still
# reads the routed wire of all 50 for them, counted them over the limit as before.

# the pins over the transition limit, from the timer's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the nets of the pins over the transition limit, by name; a port's net keeps the port's budget
proc slew_violator_nets {} {
  set nets [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      if {[llength [get_ports -quiet $name]] > 0} {
        continue
      }
      utl::error FLW 990 "slew violator $name not found"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

# the nets with a pin over SLEW ps, read under that limit on the whole design, which is then set back to
# the constraints' LIMIT ps
proc slow_nets {slew limit} {
  set_max_transition $slew [current_design]
  set nets [slew_violator_nets]
  set_max_transition $limit [current_design]
  return $nets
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

# Splits each of the nets (a dict of timer nets by name) that is a data net of more than max loads;
# the buffers and their nets are named PREFIX_N_M. Returns the number of nets split.
proc split_nets {nets max buffer prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      log_cmd insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_${count}_$index -net_name ${prefix}_${count}_${index}_net
      incr index
    }
    puts "split: $name, [llength $loads] loads in [llength $groups] groups"
    incr count
  }
  return $count
}

# The data nets of more than LOADS loads that drive a pin of a setup path with less than MARGIN (the timer's unit, ps here) of
# slack, as a dict of timer nets by name. Cause: on bank-route-15 the worst path at sign-off ran from
# elem_set[0] to a tag copy through one buffer of 39 loads (101 ps, the largest stage), which setup
# repair had left whole, since its slew (52 ps) stayed far inside the limit.
proc critical_fanout_nets {loads margin} {
  set nets [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $nets $name] \
        && [llength [get_pins -of_objects $net -filter "direction==input"]] > $loads} {
        dict set nets $name $net
      }
    }
  }
  return $nets
}
