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

# each macro clock pin joins the leaf net, below its own clock net, whose driver is nearest
proc macro_clocks_reconnect {} {
  set block [ord::get_db_block]
  foreach entry $::macro_clock_nets {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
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
      set best [$block findNet $net_name]
    }
    $iterm connect $best
  }
  utl::info FLW 912 "hung [llength $::macro_clock_nets] macro clock pins on the register tree"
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
