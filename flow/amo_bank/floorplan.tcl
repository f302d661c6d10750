source [file join $::env(BLOCK_DIR) setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set site 0.054

# Macros stand in two columns against the west and east edges of the core, their pin edges facing
# the logic between them, so that no cell sits behind a macro (bank-route-1). The west column holds
# g_data[0], g_data[1] and the operand macro, north to south, the east column g_data[2] and
# g_data[3], each flush with the north edge.
set data_macros {}
set operand_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend data_macros [list [$inst getName] $inst] }
    fakeregfile_64x64 { lappend operand_macros [list [$inst getName] $inst] }
  }
}
set data_macros [lmap entry [lsort -index 0 $data_macros] {lindex $entry 1}]
set operand_macros [lmap entry $operand_macros {lindex $entry 1}]
if {[llength $data_macros] != 4 || [llength $operand_macros] != 1} {
  utl::error FLW 931 "expected four data macros and one operand macro"
}

set stack_gap 0.48
set columns [list \
  west [list [lindex $data_macros 0] [lindex $data_macros 1] [lindex $operand_macros 0]] \
  east [list [lindex $data_macros 2] [lindex $data_macros 3]]]
foreach {side stack} $columns {
  set top $core_top
  foreach inst $stack {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$side eq "west"} {
      set x $core_left
      set orientation MY
    } else {
      set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site) * $site}]
      set orientation R0
    }
    # the bottom edge sits on the M4 track grid, so that every macro pin lies on a track
    set y [expr {floor(($top - $height) / 0.048) * 0.048}]
    if {$y < double([$core yMin]) / $dbu} {
      utl::error FLW 933 "the $side column of macros does not fit in the core"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set top [expr {$y - $stack_gap}]
  }
}

# channel keep-outs
# a band in front of each column's pin edge takes cells at half density, so that the pins stay routable
set channel [expr {round(6.48 * $dbu)}]
foreach {side stack} $columns {
  set first [[lindex $stack 0] getBBox]
  set last [[lindex $stack end] getBBox]
  if {$side eq "west"} {
    set blockage [odb::dbBlockage_create $block [$first xMax] [$last yMin] [expr {[$first xMax] + $channel}] [$first yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$first xMin] - $channel}] [$last yMin] [$first xMin] [$first yMax]]
  }
  $blockage setMaxDensity 50
}

# a band along the pin edge at 60% density, where the pins' nets and their buffers crowd; after
# repair on global-route parasitics 104 gcells overflowed within 10 um of the edge (bank-route-9)
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(5.4 * $dbu)}]]
$band setMaxDensity 60

# Pins on the south edge, on M5. The element group stands in the middle, beside the tags, whose
# copies take their set straight from elem_set; at the west end it left them 35 ps short (bank-place-7).
set groups {
  {fill_valid fill_index fill_data fill_credit}
  {elem_valid elem_tag elem_set elem_word elem_operand elem_opcode elem_slot credit_return}
  {core_clk}
  {wb_pull wb_data}
  {memreq_valid memreq_ready memreq_write memreq_line memreq_index}
  {retire_valid retire_slot}
  {ctrl_rst_n ctrl_flush ctrl_busy ctrl_hit ctrl_fill_discard}
  {scan_en scan_mode scan_in scan_out}
}
set ports {}
foreach group $groups {
  foreach name $group {
    lappend ports {*}[bus_ports $name]
  }
}
if {[llength $ports] != [llength [$block getBTerms]]} {
  utl::error FLW 932 "[llength $ports] ports in the pin plan, [llength [$block getBTerms]] on the block"
}

# Pins on M5 tracks, centred between the inner edges of the two macro columns with 1 um kept clear of
# each, as far apart as that span allows and at most 2.6 tracks; at two tracks apart global route
# overflowed over the first 8 um above the element and fill pins (bank-fp-2). At 2.6 tracks across the
# whole edge, 46 pins lay under the macros, whose nets had only the 1.2 um below the operand macro to
# leave by: the input net of fill_index[2] went round the west column, 130 um of wire for 15 um of
# distance, and missed the transition limit at the slow corner (bank-signoff-15).
set west_edge [expr {double([[[lindex $columns 1 0] getBBox] xMax]) / $dbu}]
set east_edge [expr {double([[[lindex $columns 3 0] getBBox] xMin]) / $dbu}]
set pin_clear 1.0
set pin_room [expr {$east_edge - $west_edge - 2 * $pin_clear}]
set pin_step [expr {min(2.6, floor(10 * $pin_room / ([llength $ports] * 0.048)) / 10)}]
if {$pin_step < 2.2} {
  utl::error FLW 934 "[llength $ports] pins need [format %.1f $pin_room] um between the macro columns at $pin_step tracks"
}
set pin_span [expr {[llength $ports] * $pin_step * 0.048}]
set x [expr {($west_edge + $east_edge) / 2 - $pin_span / 2}]
utl::info FLW 935 "pins [format %.2f $pin_step] M5 tracks apart from x [format %.3f $x] um, between the macro columns at [format %.3f $west_edge] and [format %.3f $east_edge] um"
place_south_pins $ports M5 $x $pin_step

# scan flops
scan_swap_flops $::scan_enable_port
