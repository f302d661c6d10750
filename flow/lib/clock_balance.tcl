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
proc macro_clock_balance {pin_names buffer_cell step tolerance} {
  set target [clock_free_median {}]
  set added 0
  set moved 0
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
      }
    }
    if {$latest eq "" || $target - $latest <= $tolerance} {
      continue
    }
    set count [expr {int(($target - $latest - $tolerance) / $step) + 1}]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name "macro_delay_[incr added]" -net_name "macro_delay_net_$added"
    }
    incr moved
  }
  utl::info FLW 924 "added $added buffers ahead of $moved macros' clock pins"
  return $added
}
