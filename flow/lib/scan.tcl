# the scan twin of each flop that synthesis may leave; both keep QN with the same polarity,
# so the swap changes no function, but every scan stage inverts its SI
set ::scan_twins {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
  DFFLQNx1_ASAP7_75t_ SDFLx1_ASAP7_75t_
  DFFLQNx2_ASAP7_75t_ SDFLx2_ASAP7_75t_
  DFFLQNx3_ASAP7_75t_ SDFLx3_ASAP7_75t_
}

proc scan_master_twin {name} {
  foreach {plain scan} $::scan_twins {
    if {[string match "${plain}*" $name]} {
      return "${scan}[string range $name [string length $plain] end]"
    }
  }
  return ""
}

# the scan twin has two more pins, so swapMaster refuses it: the flop is made again under its own name
proc scan_replace {block inst master enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  $twin setLocation {*}$location
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  [$twin findITerm SI] connect $enable
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# swap every plain flop for its scan twin, with SE on the scan enable and SI held there until stitched
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match "SDF*" $name] || [string match "ICG*" $name]} {
      continue
    }
    set twin [scan_master_twin $name]
    if {$twin eq ""} {
      utl::error FLW 901 "[$inst getName]: $name has no scan twin"
    }
    scan_replace $block $inst [$db findMaster $twin] $enable
    incr swapped
  }
  utl::info FLW 902 "swapped $swapped flops for scan flops"
  return $swapped
}

# Split the scan flops into chains, grouped by the clock net that each flop hangs on, so that a
# scan link leaves its clock gate's branch only where a group ends; a link between branches that end
# at different times needs hold buffers. Groups follow one another by their centre, and the flops of
# a group by location, rows snaking east and west.
proc scan_stitch_chains {in_ports out_ports buffer_master {row_height 5.4}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {$row_height * $dbu}]

  set groups {}
  foreach inst [scan_flops] {
    if {[string match "SDFL*" [[$inst getMaster] getName]]} {
      utl::error FLW 904 "[$inst getName]: a falling-edge flop would need a lockup latch in its chain"
    }
    set clock [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$clock eq "NULL" ? "" : [$clock getName]}] $inst
  }

  set keyed_groups {}
  dict for {clock members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set row [expr {int($y / $pitch)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
    }
    set row [expr {int($sum_y / [llength $members] / $pitch)}]
    set x [expr {int($sum_x / [llength $members])}]
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    lappend keyed_groups [list $row [expr {$row % 2 ? -$x : $x}] $clock [lmap entry $ordered {lindex $entry 3}]]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed_groups]]] {
    foreach inst [lindex $group 3] {
      lappend ordered [list {} {} [$inst getName] $inst]
    }
  }
  utl::info FLW 905 "[llength $ordered] scan flops in [dict size $groups] clock groups"

  set count [llength $in_ports]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set net [[$block findBTerm [lindex $in_ports $chain]] getNet]
    foreach entry [lrange $ordered $start [expr {$end - 1}]] {
      set inst [lindex $entry 3]
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      set net [scan_output_net $block $inst]
    }

    # the output takes a buffer of its own, since the port buffers were placed before the chains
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
    # The buffer stands at the port, and the link from the last flop to it is an inner net that
    # repair_design can buffer; the repair leaves a net into an output port unbuffered, so a buffer
    # at the last flop drove up to 130 um into the port (315 ps of slew at sign-off, bank-signoff-5).
    $buffer setLocation {*}[scan_port_location $block $out $buffer]
    $buffer setPlacementStatus PLACED
    utl::info FLW 903 "chain $chain: [expr {$end - $start}] flops, output [expr {($end - $start) % 2 ? {inverted} : {true}}]"
    set start $end
  }
}

# the nearest place inside the core to a port's pin, for a cell of the given instance's size
proc scan_port_location {block bterm inst} {
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x_max [expr {[$core xMax] - [$master getWidth]}]
  set y_max [expr {[$core yMax] - [$master getHeight]}]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), $x_max)}]
  set y [expr {min(max($y, [$core yMin]), $y_max)}]
  return [list $x $y]
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# the RTL ties the scan outputs low: the port leaves its tie net, and the port buffer and tie cell
# that are left without loads go with it
proc scan_release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set input "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}
