# The base's Vt swaps (flow/eco/base.tcl) made on the router's database, in a session without the
# global router, so that every wire stays. The session fails if a net loses its wires or a swap
# changes a cell's footprint.
set db [ord::get_db]
read_db $::env(RESULTS_DIR)/$::env(ECO_BASE_START)
set block [ord::get_db_block]
set routed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}
set count 0
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 986 "swap not found: $line"
  }
  set was [$inst getMaster]
  if {[$was getWidth] != [$master getWidth] || [$was getHeight] != [$master getHeight]} {
    utl::error FLW 987 "$name: [$was getName] and $master_name differ in size"
  }
  $inst swapMaster $master
  incr count
}
close $file
set lost 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] && [$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost > 0} {
  utl::error FLW 983 "$lost nets lost their wires"
}
utl::info FLW 988 "$count cells swapped, every wire kept"
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTED)
