foreach file [lsort [glob $::env(PROJECT_DIR)/flow/lib/*.tcl]] {
  source $file
}

# top straps as {width pitch offset}, read by the grid and by the pin exclusions
set ::top_straps {
  M5 {0.12 10.8 2.7}
  M6 {0.288 5.4 1.35}
  M7 {0.544 21.6 5.4}
}

proc top_bank_instances {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "amo_bank"} {
      lappend banks [list [regsub -all {[^0-9]} [$inst getName] ""] $inst]
    }
  }
  if {[llength $banks] != 8} {
    utl::error FLW 931 "found [llength $banks] amo_bank instances, expected 8"
  }
  return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}

proc top_snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# u_dispatch's window registers, dispatch registers and the selection logic between them. Synthesis
# names only the registers and clock gates, so the logic is found as the fan-in of every register but
# the window's, up to the next register; the window registers' fan-in belongs to the ingress, and the
# scan pins' to the chains.
proc top_dispatch_cells {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^\\?u_dispatch\.} [$inst getName]]} {
      continue
    }
    lappend cells $inst
    if {![regexp {^\\?u_dispatch\.(entry_|g_entry)} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ni {SE SI}} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}
