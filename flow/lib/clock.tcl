# macro clock pins leave the tree builder's hands, so the macros are not put on a tree of their own
proc macro_clocks_disconnect {master_pattern pin_names} {
  set ::macro_clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin $pin_names {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::macro_clock_nets [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 911 "took [llength $::macro_clock_nets] macro clock pins off the tree"
}

# Each macro's clock pins get a buffer of their own, a copy of the nearest leaf's driver on that driver's
# input net, placed at the pins. Hung on the leaf itself, u_operand's two clock pins (25 fF each) took
# that leaf's slew to 63.8 ps against 60 at the typical corner (bank-signoff-7).
proc macro_clocks_reconnect {} {
  set block [ord::get_db_block]
  set macros [dict create]
  foreach entry $::macro_clock_nets {
    lassign $entry inst_name pin net_name
    dict lappend macros $inst_name $pin
    dict set roots $inst_name $net_name
  }
  set count 0
  dict for {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets [$block findNet [dict get $roots $inst_name]]] {
      set driver [clock_net_driver $leaf]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [$block findNet [dict get $roots $inst_name]]
    }

    # a gate's output or the root itself has no buffer to copy, so the pins join that net
    set driver [clock_net_driver $best]
    set leaf_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      foreach pin $pins {
        [$inst findITerm $pin] connect $best
      }
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "macro_clock_[incr count]"]
    set net [odb::dbNet_create $block "macro_clock_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  utl::info FLW 912 "hung [llength $::macro_clock_nets] macro clock pins on the register tree, $count buffers of their own"
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# nets below a clock net, through the tree's buffers and inverters, that reach flop clock pins
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        set feeds_flops 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$feeds_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}
