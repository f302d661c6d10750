# every flop of the top must be a rising-edge scan flop before the chains are stitched
proc scan_top_check_swapped {} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match "ICG*" $name] || [string match "SDFH*" $name]} {
      continue
    }
    if {[$master isSequential] || [string match "SDF*" $name]} {
      lappend plain "[$inst getName] ($name)"
    }
  }
  if {[llength $plain]} {
    utl::error FLW 951 "[llength $plain] sequential cells are not rising-edge scan flops, first [lindex $plain 0]"
  }
}

# a net's loads, followed through buffers and inverters
proc scan_top_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# the second stage of each synchronizer, keyed by its first stage
# A first stage whose QN led into the chain would feed more than its second stage, which breaks the
# synchronizer's structure, so the second stage is stitched right behind it.
proc scan_top_synchronizers {pattern} {
  set pairs {}
  foreach inst [scan_flops] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set next {}
    foreach iterm [scan_top_loads [[$inst findITerm QN] getNet]] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 952 "[$inst getName]: [llength $next] second stages found, expected 1"
    }
    dict set pairs [$inst getName] [lindex $next 0]
  }
  if {![dict size $pairs]} {
    utl::error FLW 953 "no synchronizer first stage matches $pattern"
  }
  return $pairs
}

# detach an input from its tie net, and remove the tie cells and buffers that are left without loads
proc scan_top_release_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return
      }
      set driver [$other getInst]
    }
    set input "NULL"
    if {$driver ne ""} {
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        return
      }
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          set input [$other getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_top_pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $x
}

# place a new cell at a point, held within the rows
proc scan_top_place {inst x y} {
  set block [ord::get_db_block]
  set bottom {}
  set top {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
    if {$top eq "" || [$box yMax] > $top} {
      set top [$box yMax]
    }
  }
  set height [[$inst getMaster] getHeight]
  set y [expr {max($bottom, min($y, $top - $height))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# each band's flops in stitch order, keyed by span and chain: the divided branch first, then the other
# flops by clock net, groups by their mean x and flops by x (with by_clock 0, all of them by x alone)
proc scan_top_order {spans columns count divided pairs followers by_clock} {
  set bands {}
  for {set span 0} {$span <= $columns} {incr span} {
    set ordered [lsort -integer -decreasing -index 1 [lsort -index 2 [dict get $spans $span]]]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set leading {}
      set groups {}
      foreach entry [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]] {
        set inst [lindex $entry 3]
        if {[dict exists $divided [$inst getName]]} {
          lappend leading $entry
        } elseif {$by_clock} {
          dict lappend groups [[$inst findITerm CLK] getNet] $entry
        } else {
          dict lappend groups all $entry
        }
      }
      set keyed {}
      dict for {clock entries} $groups {
        set sum 0
        foreach entry $entries {
          incr sum [lindex $entry 0]
        }
        lappend keyed [list [expr {$sum / [llength $entries]}] [[lindex $entries 0 3] getName] $entries]
      }
      set flops {}
      set entries [lsort -integer -index 0 $leading]
      foreach group [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        lappend entries {*}[lsort -integer -index 0 [lindex $group 2]]
      }
      foreach entry $entries {
        set inst [lindex $entry 3]
        lappend flops $inst
        if {[dict exists $pairs [$inst getName]]} {
          lappend flops [dict get $pairs [$inst getName]]
        }
      }
      dict set bands $span,$chain $flops
    }
  }

  # Each chain ends on a top flop after its last bank, so that scan_out changes after a rising edge
  # rather than after the lockup latch opens on the falling one. Where no flop lies east of the last
  # bank, the chain's most easterly flop outside a synchronizer is moved to its end.
  for {set chain 0} {$chain < $count} {incr chain} {
    for {set span [expr {$columns - 1}]} {$span >= 0 && [llength [dict get $bands $columns,$chain]] == 0} {incr span -1} {
      set flops [dict get $bands $span,$chain]
      for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
        set name [[lindex $flops $i] getName]
        if {![dict exists $pairs $name] && ![dict exists $followers $name]} {
          dict set bands $columns,$chain [list [lindex $flops $i]]
          dict set bands $span,$chain [lreplace $flops $i $i]
          break
        }
      }
    }
  }
  return $bands
}

# links between flops on different clock nets; a band starts after a scan input or a lockup latch
proc scan_top_crossings {bands} {
  set crossings 0
  dict for {key flops} $bands {
    set last ""
    foreach inst $flops {
      set clock [[$inst findITerm CLK] getNet]
      if {$last ne "" && $clock ne $last} {
        incr crossings
      }
      set last $clock
    }
  }
  return $crossings
}

# Sixteen chains, each from scan_in on the west edge to scan_out on the east edge. Chain c takes bank chain
# c mod 8 of the four banks in its row (chains 0 to 7 the upper row), so it runs west to east along the spine.
# The top's flops are cut into five spans by the x of each bank column's scan pins, and each span into sixteen
# bands of equal count by y, the upper eight for the upper row. A chain takes its band of every span in order
# of x, so each chain gets about a sixteenth of the top's flops. Inside a band the flops are grouped by the
# clock net of their CLK pin, as the bank's chains are, so that a link leaves a clock gate's branch only
# where a group ends. The flops behind the divider's gate lead each band, right after its scan input or
# lockup latch, so that a chain crosses between the two clocks at most once a band, and only from the
# divided branch into the free one.
proc scan_top_stitch {in_ports out_ports enable_port clock_pin synchronizer divider_gate latch_master buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count [llength $in_ports]
  set banks [top_bank_instances]
  set bank_chains 0
  foreach mterm [[[lindex $banks 0] getMaster] getMTerms] {
    if {[string match "scan_in*" [$mterm getName]]} {
      incr bank_chains
    }
  }
  if {[llength $out_ports] != $count || $count != 2 * $bank_chains} {
    utl::error FLW 954 "$count scan inputs and [llength $out_ports] outputs for two rows of banks with $bank_chains chains"
  }
  foreach name [list $latch_master $buffer_master] {
    if {[$db findMaster $name] eq "NULL"} {
      utl::error FLW 955 "no master $name"
    }
  }

  # span edges at each bank column's scan pins
  set columns [expr {[llength $banks] / 2}]
  set edges {}
  for {set column 0} {$column < $columns} {incr column} {
    set sum 0
    set pins 0
    foreach bank [list [lindex $banks $column] [lindex $banks [expr {$column + $columns}]]] {
      foreach iterm [$bank getITerms] {
        if {[string match "scan_*" [[$iterm getMTerm] getName]]} {
          set sum [expr {$sum + [scan_top_pin_x $iterm]}]
          incr pins
        }
      }
    }
    lappend edges [expr {$sum / $pins}]
  }

  # flops behind the divider's gate
  set gate [$block findInst $divider_gate]
  if {$gate eq "NULL"} {
    utl::error FLW 965 "no clock gate $divider_gate"
  }
  set divided {}
  foreach iterm [scan_top_loads [[$gate findITerm GCLK] getNet]] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      dict set divided [[$iterm getInst] getName] 1
    }
  }
  if {![dict size $divided]} {
    utl::error FLW 966 "no scan flop behind $divider_gate"
  }

  # flops by span, with each second synchronizer stage held back to follow its first
  set pairs [scan_top_synchronizers $synchronizer]
  set followers {}
  foreach {first second} $pairs {
    dict set followers [$second getName] 1
  }
  set spans {}
  for {set span 0} {$span <= $columns} {incr span} {
    dict set spans $span {}
  }
  foreach inst [scan_flops] {
    if {[string match "SDFL*" [[$inst getMaster] getName]]} {
      utl::error FLW 956 "[$inst getName]: a falling-edge flop would need a lockup latch in its chain"
    }
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set span 0
    foreach edge $edges {
      if {$x >= $edge} {
        incr span
      }
    }
    dict lappend spans $span [list $x $y [$inst getName] $inst]
  }

  # bands by clock net, against the order by location alone on the same placement
  set bands [scan_top_order $spans $columns $count $divided $pairs $followers 1]
  set by_location [scan_top_order $spans $columns $count $divided $pairs $followers 0]
  utl::info FLW 970 "[scan_top_crossings $bands] scan links between clock nets in bands grouped by clock net,\
    [scan_top_crossings $by_location] in bands ordered by location alone"

  set leaving 0
  set entering {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set row [expr {$chain / $bank_chains}]
    set bit [expr {$chain % $bank_chains}]
    set net [[$block findBTerm [lindex $in_ports $chain]] getNet]
    set last ""
    set flop_count 0

    for {set span 0} {$span <= $columns} {incr span} {
      foreach inst [dict get $bands $span,$chain] {
        if {$last ne "" && [string match "SDF*" [[$last getMaster] getName]]} {
          set from [dict exists $divided [$last getName]]
          set to [dict exists $divided [$inst getName]]
          if {$from && !$to} {
            incr leaving
          } elseif {!$from && $to} {
            lappend entering "[$last getName] -> [$inst getName]"
          }
        }
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $net
        set net [scan_output_net $block $inst]
        set last $inst
        incr flop_count
      }
      if {$span == $columns} {
        break
      }

      # through the bank, and out through a lockup latch on the top's clock
      # The latch is open while the clock is low, so a bank clocked later than the spine
      # still meets hold at the next stage.
      set bank [lindex $banks [expr {$row * $columns + $span}]]
      set index [regsub -all {[^0-9]} [$bank getName] ""]
      set bank_in [$bank findITerm "scan_in\[$bit\]"]
      set bank_out [$bank findITerm "scan_out\[$bit\]"]
      scan_top_release_input $bank_in
      $bank_in connect $net
      if {[$bank_out getNet] ne "NULL"} {
        utl::error FLW 957 "[$bank getName]/scan_out\[$bit\] is already connected"
      }
      set out_net [odb::dbNet_create $block "scan_bank${index}_out$bit"]
      $bank_out connect $out_net

      set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_bank${index}_chain$bit"]
      [$latch findITerm D] connect $out_net
      [$latch findITerm CLK] connect [[$bank findITerm $clock_pin] getNet]
      set net [odb::dbNet_create $block "scan_bank${index}_lockup$bit"]
      [$latch findITerm Q] connect $net
      lassign [$bank_out getAvgXY] found x y
      scan_top_place $latch $x $y
      set last $latch
    }

    # the output takes a buffer of its own beside the last stage
    set out [$block findBTerm [lindex $out_ports $chain]]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      scan_release_port $out
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
      [$buffer findITerm Y] connect $port_net
      $out connect $port_net
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lassign [$last getLocation] x y
    scan_top_place $buffer $x $y
    set row_banks [lrange $banks [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
    utl::info FLW 958 "chain $chain: $flop_count top flops and chain $bit of [[lindex $row_banks 0] getName] to [[lindex $row_banks end] getName]"
  }

  # Links from the free branch into the divided one missed hold by up to 174 ps at top-place-12's global
  # route, where hold repair stopped at its buffer cap, so the order above must leave none.
  utl::info FLW 967 "[dict size $divided] flops behind $divider_gate, [llength $entering] scan links into them\
    and $leaving out of them"
  if {[llength $entering]} {
    utl::error FLW 968 "[llength $entering] scan links enter the branch of $divider_gate, first [lindex $entering 0]"
  }

  # every flop and every bank chain now lies on a chain
  set enable_net [[$block findBTerm $enable_port] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      utl::error FLW 959 "[[$iterm getInst] getName] is on no chain"
    }
  }
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      if {[string match "scan_in*" [[$iterm getMTerm] getName]] || [string match "scan_out*" [[$iterm getMTerm] getName]]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          utl::error FLW 960 "[$bank getName]/[[$iterm getMTerm] getName] is on no chain"
        }
      }
    }
  }
}
