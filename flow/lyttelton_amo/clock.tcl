source $::env(TOP_DIR)/setup.tcl

# balance
# Every tap of the tree builder is delayed to the banks' clock pins plus the bank's own latency, the
# middle of the clock-tree paths in its view. A tap's gates and buffers do not scale between the
# corners as the bank's tree does, so no delay meets both corners. Each tap is balanced on the sum of
# its lateness at the loaded corners, which leaves it as late at one as it is early at the other.
# Delay is put as high in the register tree as the latest tap below each point allows (the pad points
# of clock_pre.tcl, whose procedures serve here too), then ahead of each tap.
set_propagated_clock [all_clocks]
# The delay cell is the SLVT BUFx12f, whose stage at the fast corner takes 0.66 of its slow delay
# against 0.57 for an LVT BUFx4f, nearer the bank's 0.63, so that long chains keep to the bank.
set ::clock_delay_cell BUFx12f_ASAP7_75t_SL
set ::clock_delay_count 0

# at each loaded corner, the middle of the early and late arrival of the rising edge in ps, read by
# the corner that is the second word of a path's tag
proc clock_arrivals {iterm} {
  set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      dict lappend found [lindex [$path tag] 1] [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [lmap corner $::env(CORNERS) {
    set times [dict get $found $corner]
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        continue
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      } else {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# a chain of the delay cell ahead of the pin, laid out in a row beside it
proc clock_delay {iterm count} {
  lassign [clock_pin_xy $iterm] x y
  set width [clock_um [[[ord::get_db] findMaster $::clock_delay_cell] getWidth]]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [clock_buffer clock_delay_[incr ::clock_delay_count] [expr {$x + ($i + 1) * $width}] $y \
      [list $iterm] $::clock_delay_cell]
    set iterm [clock_input $buffer]
  }
}

# the middle of the clock-tree paths of a hardened block's clock pin, in its view at each loaded corner
proc clock_block_latency {master pin} {
  set latencies {}
  foreach corner $::env(CORNERS) {
    set files [lsearch -all -inline -glob $::env([string toupper $corner]_LIB_FILES) *[$master getName]*]
    if {[llength $files] != 1} {
      utl::error FLW 977 "found [llength $files] views of [$master getName] at the $corner corner"
    }
    set channel [open [lindex $files 0]]
    set text [read $channel]
    close $channel
    if {![regexp -indices [format {pin\("?%s"?\)} $pin] $text found]} {
      utl::error FLW 978 "no pin $pin in [lindex $files 0]"
    }
    set paths {}
    foreach side {min max} {
      set pattern [format {%s_clock_tree_path;?\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"} $side]
      if {![regexp -start [lindex $found 0] $pattern $text -> value]} {
        utl::error FLW 978 "no $side clock-tree path at $pin in [lindex $files 0]"
      }
      lappend paths $value
    }
    lappend latencies [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
  }
  return $latencies
}

proc clock_targets {} {
  sta::worst_slack_cmd max
  set sums [lmap corner $::env(CORNERS) {expr 0.0}]
  foreach iterm $::clock_bank_pins {
    set sums [lmap sum $sums arrival [clock_arrivals $iterm] {expr {$sum + $arrival}}]
  }
  return [lmap sum $sums latency $::clock_bank_latency {expr {$sum / [llength $::clock_bank_pins] + $latency}}]
}

# each tap's middle arrival at each corner less the target there
proc clock_lateness {targets} {
  sta::worst_slack_cmd max
  set lateness {}
  dict for {net sinks} $::clock_tap_sinks {
    set arrivals [lmap iterm $sinks {clock_arrivals $iterm}]
    set corners {}
    foreach target $targets index [lsearch -all $targets *] {
      set times [lsort -real [lmap entry $arrivals {lindex $entry $index}]]
      lappend corners [expr {([lindex $times 0] + [lindex $times end]) / 2 - $target}]
    }
    dict set lateness $net $corners
  }
  return $lateness
}

proc clock_latest {lateness nets} {
  return [tcl::mathfunc::max {*}[lmap net $nets {tcl::mathop::+ {*}[dict get $lateness $net]}]]
}

# Delay ahead of each pad point by the latest of its taps. A new chain is sized at 25 ps a stage at
# every corner, more than any stage of the delay cell, so that no tap passes the target. A chain ahead
# of a gate gains more a stage than one ahead of a buffer, so the chain's own stage delay sizes the
# rest, and a chain that is new in the last pass takes the mean of all chains.
proc clock_pad {pads rounding} {
  set lateness [clock_lateness [clock_targets]]
  set added {}
  foreach pad $pads {
    lassign $pad depth iterm nets
    if {[dict exists $::clock_pad_steps $iterm]} {
      set own [dict get $::clock_pad_steps $iterm]
    } elseif {$rounding} {
      set steps [dict values $::clock_pad_steps]
      set own [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    } else {
      set own [expr {25.0 * [llength $::env(CORNERS)]}]
    }
    set need [expr {-[clock_latest $lateness $nets] / $own}]
    set count [expr {$rounding ? round($need) : int(floor($need))}]
    if {$count > 0} {
      clock_delay $iterm $count
      lappend added [list $iterm $nets $count [clock_latest $lateness $nets]]
    }
  }
  if {![llength $added]} {
    return
  }
  detailed_placement
  estimate_parasitics -placement
  set lateness [clock_lateness [clock_targets]]
  foreach entry $added {
    lassign $entry iterm nets count before
    set gain [expr {[clock_latest $lateness $nets] - $before}]
    dict set ::clock_pad_steps $iterm [expr {$gain / $count}]
  }
}

proc clock_report {label} {
  set targets [clock_targets]
  set lateness [dict values [clock_lateness $targets]]
  set text {}
  foreach corner $::env(CORNERS) target $targets index [lsearch -all $targets *] {
    set values [lmap entry $lateness {lindex $entry $index}]
    lappend text [format "%s %+.1f to %+.1f ps of %.1f ps" $corner [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] $target]
  }
  utl::info FLW 981 "$label: $::clock_delay_count delay buffers, taps [join $text {, }]"
}

set block [ord::get_db_block]
set bank_pin [lindex $::clock_bank_pins 0]
set ::clock_bank_latency [clock_block_latency [[$bank_pin getInst] getMaster] [[$bank_pin getMTerm] getName]]
utl::info FLW 979 "bank latency [join [lmap corner $::env(CORNERS) latency $::clock_bank_latency {
  format {%.1f ps %s} $latency $corner}] {, }] in its views"
set ::clock_pad_steps {}
set ::clock_tap_sinks {}
foreach net [lindex $::clock_pads 0 2] {
  dict set ::clock_tap_sinks $net [clock_sinks [$block findNet $net]]
}
clock_report "before delay"

# banks, when a tap comes later than their target
set latest [clock_latest [clock_lateness [clock_targets]] [dict keys $::clock_tap_sinks]]
if {$latest > 0} {
  set count [expr {int(ceil($latest / (25.0 * [llength $::env(CORNERS)])))}]
  clock_delay [clock_input $::clock_bank] $count
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 980 "$count delay buffers ahead of the bank tree"
}
# register tree, top down
foreach depth {0 1 2 3} {
  set pads [lmap pad $::clock_pads {expr {[lindex $pad 0] == $depth ? $pad : [continue]}}]
  clock_pad $pads 0
  clock_pad $pads 0
  clock_report "depth $depth"
}
# each tap once more, rounded
set leaves {}
foreach net [dict keys $::clock_tap_sinks] {
  set deepest ""
  foreach pad $::clock_pads {
    if {$net in [lindex $pad 2] && ($deepest eq "" || [lindex $pad 0] > [lindex $deepest 0])} {
      set deepest $pad
    }
  }
  lappend leaves [list [lindex $deepest 0] [lindex $deepest 1] [list $net]]
}
clock_pad $leaves 1
clock_report "rounded at the taps"

# Repair's hold buffers, legalized among the tree's cells, moved the gates and their first buffers
# on top-clock-1a and made the tracker's registers 16 ps late, so the tree's cells stay where they
# were balanced.
set queue [list [[$block findBTerm core_clk] getNet]]
set fixed 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$inst getPlacementStatus] eq "FIRM"
        || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    $inst setPlacementStatus FIRM
    incr fixed
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
utl::info FLW 982 "$fixed cells of the clock tree held in place"

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1

# divided clock
# With both corners in one session, OpenSTA gives reg_clk the fast corner's latency up to the divider's
# gate as its early edge and the slow corner's as its late one, at both corners. On top-place-12's tree
# the register block then missed hold by up to 181 ps from core_clk at the fast corner and 151 ps into
# it at the slow one, although one corner at a time clocks it within 6 ps of the free registers, and
# hold repair at global route spent its buffer cap there. The flow therefore times the register block
# on core_clk through the gate and its AXI4-Lite ports over two core cycles, as reg_clk does. Sign-off
# keeps the divided clock. Delays on reg_clk are read without their reference pin, since OpenSTA
# crashes once a delay that has one is deleted with its clock.
proc flow_unreferenced {words} {
  set at [lsearch -exact $words -reference_pin]
  if {[lsearch -exact $words reg_clk] < 0 || $at < 0} {
    return $words
  }
  return [lreplace $words $at [expr {$at + 1}]]
}
rename ::set_input_delay ::flow_set_input_delay
rename ::set_output_delay ::flow_set_output_delay
proc ::set_input_delay {args} {
  ::flow_set_input_delay {*}[flow_unreferenced $args]
}
proc ::set_output_delay {args} {
  ::flow_set_output_delay {*}[flow_unreferenced $args]
}
read_sdc $::env(TOP_SDC)
rename ::set_input_delay ""
rename ::set_output_delay ""
rename ::flow_set_input_delay ::set_input_delay
rename ::flow_set_output_delay ::set_output_delay

delete_generated_clock [get_clocks reg_clk]
set core_edge [at_mean_arrival core_clk]
set inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*]
  axi_rready}]
set_input_delay {*}$core_edge -max 1000 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_multicycle_path -setup 2 -from $inputs
set_multicycle_path -hold 1 -from $inputs
set outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$core_edge -max 1000 $outputs
set_output_delay {*}$core_edge -min 0 $outputs
set_multicycle_path -setup 2 -to $outputs
set_multicycle_path -hold 1 -to $outputs
utl::info FLW 969 "register block timed on core_clk in the flow, [llength $inputs] AXI4-Lite inputs and\
  [llength $outputs] outputs over two cycles"

# With scan_en free in the flow, the scan links are timed at the functional clocks, and a link from a
# bank's lockup latch, which opens on the falling edge, into a reg_clk register has half a core cycle
# (-264 ps in top-cts-2, where repair spent its rounds on it). Sign-off times these links in the shift
# mode, at the shift clock; here they keep their hold checks, so that hold repair still covers them,
# and lose their setup checks, in the flow only.
set scan_inputs [get_pins -hierarchical */SI]
if {[llength $scan_inputs] == 0} {
  utl::error FLW 951 "no scan input pins found"
}
set_false_path -setup -to $scan_inputs
utl::info FLW 952 "setup checks dropped in the flow on [llength $scan_inputs] scan input pins"

estimate_parasitics -placement
# Setup repair gained 8 ps in its first 60 rounds and nothing in the next 950 (top-cts-3), so it gets
# 1,000 rounds; hold repair follows it in the same command.
repair_timing_helper -max_iterations 1000
# The combined repair's rounds run out before hold is met: on top-cts-probe-1's tree it left 555
# endpoints and -65.3 ps. A hold repair of its own then met the 10 ps margin on placement parasitics in
# 20 s with 2,923 buffers and kept setup at +0.1 ps, where global route's hold repair, on global-route
# parasitics, had taken 2 h 8 min for 1,242 buffers (top-grt-15).
repair_timing_helper -hold -max_iterations 5000
detailed_placement
check_placement -verbose
report_block_figures cts
