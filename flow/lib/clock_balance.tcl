# The tree builder clocks each gate early by its own delay and its subtree, then delays the free
# registers to the deepest gated branch. Shallower gated branches stay early, which costs their
# enables and the ports that they capture. Delay is added ahead of each such gate until its
# registers meet the median arrival of the free registers.

proc clock_gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[clock_register $inst] || [[$inst getMaster] isBlock]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc clock_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc clock_pin_arrival {inst} {
  foreach name {CLK rclk wclk} {
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin ne "NULL"} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# the median clock arrival of the registers that no clock gate drives
proc clock_free_median {gated} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_register $inst] || [dict exists $gated [$inst getName]]} {
      continue
    }
    set arrival [clock_pin_arrival $inst]
    if {$arrival ne ""} {
      lappend free $arrival
    }
  }
  if {[llength $free] == 0} {
    utl::error FLW 921 "no free registers found on the clock tree"
  }
  set free [lsort -real $free]
  set target [lindex $free [expr {[llength $free] / 2}]]
  utl::info FLW 922 "median arrival of [llength $free] free registers [format %.1f $target] ps"
  return $target
}

proc clock_gate_balance {buffer_cell step tolerance} {
  set block [ord::get_db_block]
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set sinks [clock_gate_sinks $inst]
      lappend gates [list $inst $sinks]
      foreach sink $sinks {
        dict set gated [$sink getName] 1
      }
    }
  }

  set target [clock_free_median $gated]

  set added 0
  set moved 0
  foreach entry $gates {
    lassign $entry gate sinks
    set arrivals {}
    foreach sink $sinks {
      set arrival [clock_pin_arrival $sink]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {int(($target - $mean - $tolerance) / $step) + 1}]
    if {$target - $mean <= $tolerance || $count <= 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin "[$gate getName]/CLK"] \
        -location $location -buffer_name "gate_delay_[incr added]" -net_name "gate_delay_net_$added"
    }
    incr moved
  }
  utl::info FLW 923 "added $added buffers ahead of $moved clock gates"
  return $added
}

# A macro's clock pins hang on the nearest leaf net once the tree is built, and arrive with that leaf's
# driver, ahead of the registers further down the leaves: the register files came 100 ps before the
# latest registers (bank-route-9, 105.8 ps of skew at the slow corner). Delay is added ahead of each
# macro's clock pins, which share one net, until their latest arrival meets the free registers' median.
# Its first form added a whole count of buffers at 18 ps a step in one pass, and never took one away; a
# BUFx4 there adds about 33 ps, so g_data[1] got four and came 68 ps after the median (bank-route-10, on
# the tree stage's own estimate, 62 ps on the extracted parasitics). Each pass now adds or takes away at
# most one buffer a macro, judged by the delay that its chain's buffers measure, and the caller repeats
# the pass until nothing changes.
proc macro_clock_balance {pin_names buffer_cell step tolerance} {
  set target [clock_free_median {}]
  set added 0
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    set latest ""
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$name"]
      lappend pins $pin
      set arrival [get_property $pin arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_name $name
      }
    }
    if {$latest eq ""} {
      continue
    }
    # the delay of one step, as the macro's own chain of delay buffers measures it
    set chain [macro_delay_chain $inst $latest_name]
    set stage $step
    if {[llength $chain]} {
      set first [sta::find_pin "[[lindex $chain end] getName]/A"]
      set stage [expr {($latest - [get_property $first arrival_max_rise]) / [llength $chain]}]
    }
    set early [expr {$target - $latest}]
    if {$early > max($tolerance, $stage / 2)} {
      lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name "macro_delay_[incr added]" -net_name "macro_delay_net_$added"
    } elseif {-$early > max($tolerance, $stage / 2) && [llength $chain]} {
      lappend removed [lindex $chain 0]
    } else {
      continue
    }
    utl::info FLW 925 [format "%s: %.1f ps from the median, %d delay buffers of %.1f ps, one %s" \
      [$inst getName] [expr {-$early}] [llength $chain] $stage [expr {$early > 0 ? "added" : "taken away"}]]
  }
  if {[llength $removed]} {
    remove_buffers [get_cells [lmap inst $removed {$inst getName}]]
  }
  utl::info FLW 924 "added $added buffers ahead of macros' clock pins and took [llength $removed] away"
  return [expr {$added + [llength $removed]}]
}

# the delay buffers ahead of a macro's clock pin, from the pin back to the tree's leaf
proc macro_delay_chain {inst pin_name} {
  set chain {}
  set net [[$inst findITerm $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match macro_delay_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
