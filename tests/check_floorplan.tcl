# holds the placed bank and its flow settings to the floorplan and scan targets
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FLOORPLAN FAIL: $message"
}
proc pass {message} {
  puts "FLOORPLAN PASS: $message"
}

# repair buffers may stand on the scan enable and on the chains
proc buffer_master {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc buffer_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![buffer_master $driver]} {
      return ""
    }
    set net [buffer_input_net $driver]
  }
  return ""
}

proc scan_input_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDF*" [[$inst getMaster] getName]]} {
        lappend loads $inst
      } elseif {[buffer_master $inst]} {
        lappend nets [buffer_output_net $inst]
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [buffer_master [$iterm getInst]]} {
        lappend nets [buffer_output_net [$iterm getInst]]
      }
    }
  }
  return 0
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization of cells, taps and macros over the core
set utilization_target 52.0
set utilization_window 5.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {abs($utilization - $utilization_target) > $utilization_window} {
  fail [format "utilization %.1f%%, target %.0f +- %.0f" $utilization $utilization_target $utilization_window]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# macros: two columns against the west and east edges of the core, pins facing inward, each column
# flush with the north edge and stacked without overlap
set before $failures
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    lappend west [list [$box yMax] $inst MY]
  } elseif {[$core xMax] - [$box xMax] < 0.06 * $dbu} {
    lappend east [list [$box yMax] $inst R0]
  } else {
    fail "[$inst getName] stands against neither the west nor the east edge of the core"
  }
}
if {[llength $west] != 3 || [llength $east] != 2} {
  fail "[llength $west] macros in the west column and [llength $east] in the east, planned 3 and 2"
}
foreach column [list $west $east] {
  set top [$core yMax]
  foreach entry [lsort -integer -decreasing -index 0 $column] {
    lassign $entry y_max inst orientation
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], planned $orientation"
    }
    if {$top - $y_max > 0.6 * $dbu || $y_max > $top} {
      fail "[$inst getName] is not stacked flush below [expr {double($top) / $dbu}] um"
    }
    set top [[$inst getBBox] yMin]
  }
}
if {$failures == $before} {
  pass "macros in two columns, pins facing inward"
}

# keep-outs: partial blockages in front of both columns and no row under a macro or its halo
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr channels
  }
}
if {$channels < 2} {
  fail "$channels channel keep-outs, planned 2"
} else {
  pass "$channels channel keep-outs"
}
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      fail "row [$row getName] runs inside the halo of [$inst getName]"
      break
    }
  }
}

# pins: every signal pin on the south edge on M5, the groups in spine order from west to east
set groups {fill_ elem_ wb_ memreq_ ctrl_ scan_}
set sums {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin [$bterm getName] is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != [$die yMin]} {
    fail "pin [$bterm getName] is on [[$box getTechLayer] getName] at y [expr {double([$box yMin]) / $dbu}], not on the south edge on M5"
  }
  foreach prefix $groups {
    if {[string match "${prefix}*" [$bterm getName]]} {
      dict lappend sums $prefix [$box xMin]
    }
  }
}
set before $failures
set previous ""
set last -1
foreach prefix $groups {
  set xs [dict get $sums $prefix]
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {$mean <= $last} {
    fail "pins $prefix* lie west of $previous*"
  }
  set previous $prefix
  set last $mean
}
if {$failures == $before} {
  pass "pins on the south edge on M5, in the order $groups"
}

# pins between the macro columns: a pin below a macro leaves only by the rows under it (bank-signoff-15)
set before $failures
set under 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$box xMax] > [[$inst getBBox] xMin] && [$box xMin] < [[$inst getBBox] xMax]} {
      incr under
      if {$under <= 5} {
        fail "pin [$bterm getName] at x [expr {double([$box xMin]) / $dbu}] um lies below the macro column of [$inst getName]"
      }
      break
    }
  }
}
if {$under > 5} {
  fail "$under pins in all lie below a macro"
}
if {$failures == $before} {
  pass "every signal pin between the macro columns"
}

# scan: no plain flop left, every scan enable on scan_en, and stitched chains from scan_in to scan_out
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $name]} {
    fail "flop [$inst getName] ($name) was not swapped for a scan flop"
  }
  if {[string match "SDF*" $name]} {
    lappend scan_flops $inst
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  }
}
set stitched 0
set chained 0
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [scan_input_loads $net]
    if {[llength $next] != 1} {
      break
    }
    incr length
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  if {$length > 0} {
    incr stitched
    incr chained $length
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      fail "chain $chain ends after $length flops away from scan_out\[$chain\]"
    }
  }
}
if {$stitched == 0} {
  fail "no scan chain is stitched"
} elseif {$chained != [llength $scan_flops]} {
  fail "$chained of [llength $scan_flops] scan flops are on the $stitched chains"
} else {
  pass "[llength $scan_flops] scan flops on $stitched chains"
}

# routing layers: signals on M2 to M5 (M1 for cell pins), nothing above M5
set before $failures
if {$::env(MAX_ROUTING_LAYER) ne "M5"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned M5"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), planned M2"
}
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
if {$failures == $before} {
  pass "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

if {$failures} {
  puts "FLOORPLAN: $failures failures"
  exit 1
}
puts "FLOORPLAN: all targets met"
