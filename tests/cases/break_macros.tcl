# a copy of the placed bank with one macro off the site grid, two macros overlapping,
# one macro turned from its planned orientation and one macro supply pin left unconnected
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
lassign $macros first second third fourth

$first setPlacementStatus PLACED
lassign [$first getLocation] x y
$first setLocation [expr {$x + 1}] $y
$first setPlacementStatus FIRM

$third setPlacementStatus PLACED
$third setLocation {*}[$second getLocation]
$third setPlacementStatus FIRM

$fourth setPlacementStatus PLACED
$fourth setOrient MX
$fourth setPlacementStatus FIRM

[[lindex $macros 1] findITerm VDD] disconnect

write_db $::env(BROKEN_ODB)
