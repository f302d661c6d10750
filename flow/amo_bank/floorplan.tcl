source [file join $::env(BLOCK_DIR) setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set site 0.054

# macros along the north edge
# data macros in two pairs whose pin edges face a common channel, backs together in the middle;
# the operand macro to the west faces the back of the first pair across its own channel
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

set macro_width 8.36
set pair_channel 12.96
set operand_channel 10.8
set back_gap 2.16
set pair_width [expr {2 * $macro_width + $pair_channel}]
set data_left [expr {$core_middle - $pair_width - $back_gap / 2}]

set columns [list \
  [lindex $operand_macros 0] [expr {$data_left - $operand_channel - $macro_width}] MY \
  [lindex $data_macros 0] $data_left MY \
  [lindex $data_macros 1] [expr {$data_left + $macro_width + $pair_channel}] R0 \
  [lindex $data_macros 2] [expr {$data_left + $pair_width + $back_gap}] MY \
  [lindex $data_macros 3] [expr {$data_left + 2 * $pair_width + $back_gap - $macro_width}] R0]
foreach {inst x orientation} $columns {
  set x [expr {$core_left + round(($x - $core_left) / $site) * $site}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  # the bottom edge sits on the M4 track grid, so that every macro pin lies on a track
  set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# channel keep-outs
# the channels in front of the pin edges take cells at half density, so that the macro pins stay routable
foreach {left right} [list \
  [lindex $operand_macros 0] [lindex $data_macros 0] \
  [lindex $data_macros 0] [lindex $data_macros 1] \
  [lindex $data_macros 2] [lindex $data_macros 3]] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
    [$right_box xMin] [$core yMax]]
  $blockage setMaxDensity 50
}

# pins on the south edge, on M5, in the order that the spine carries them
set groups {
  {elem_valid elem_tag elem_set elem_word elem_operand elem_opcode elem_slot credit_return}
  {fill_valid fill_index fill_data fill_credit}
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

# one pin every third M5 track, centred on the edge
set pin_step 3
set pin_span [expr {[llength $ports] * $pin_step * 0.048}]
set x [expr {$core_middle - $pin_span / 2}]
place_south_pins $ports M5 $x $pin_step

# scan flops
scan_swap_flops $::scan_enable_port
