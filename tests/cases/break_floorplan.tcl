# a copy of the placed bank that misses each floorplan and scan target once: extra cells, one channel
# keep-out gone, one pin on the north edge on M4, the element pins moved east of the scan pins,
# one plain flop, and chain 0 cut after its fourth flop
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $block $buffer "extra_$index"
}

foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    break
  }
}

set m4 [[ord::get_db_tech] findLayer M4]
set bpin [lindex [[$block findBTerm ctrl_busy] getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm ctrl_busy]]
odb::dbBox_create $bpin $m4 [expr {[$die xMax] / 2}] [expr {[$die yMax] - 48}] [expr {[$die xMax] / 2 + 96}] [$die yMax]
$bpin setPlacementStatus PLACED

set shift [expr {120 * $dbu}]
foreach bterm [$block getBTerms] {
  if {![string match "elem_*" [$bterm getName]]} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set coordinates [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$coordinates
  $bpin setPlacementStatus PLACED
}

odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] stray_flop

set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set step 0} {$step < 5} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
set scan_in [$flop findITerm SI]
$scan_in disconnect
$scan_in connect [[$block findBTerm scan_en] getNet]

write_db $::env(BROKEN_ODB)
