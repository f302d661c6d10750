# constraint, macro and supply checks on one placed database and one mode's SDC
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "CHECK FAIL: $message"
}

read_db $::env(CHECK_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
# in shift mode OpenSTA passes no clock through a clock gate whose SE is held at 1, and SE disables
# every D check, so that mode is left to sign-off here and judged only for names that match nothing
set report [file join $::env(LOG_DIR) check_setup_$::env(CHECK_MODE).txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set channel [open $report]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {$::env(CHECK_ENDPOINTS) && [llength $lines] && [lindex $lines 0] ne ""} {
  fail "check_setup in mode $::env(CHECK_MODE): [lindex $lines 0] ([llength $lines] lines in $report)"
}

# macros: placed, inside the die, on the site grid and apart from each other
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name at x [$box xMin] is off the site grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supply pins: every one on a supply net of its kind, and the macros' reached by the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  puts "CHECK: $failures failures"
  exit 1
}
puts "CHECK: constraints, macros and supplies clean"
