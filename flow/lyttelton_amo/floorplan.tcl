source $::env(TOP_DIR)/setup.tcl

source $::env(TOP_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]

# banks
# u_bank0 to u_bank3 stand west to east in the upper row and u_bank4 to u_bank7 in the lower row.
# The lower row is mirrored about the x axis, so both rows turn their pin edge to the spine.
# x is kept on 0.432 um, the common multiple of the site and the M5 track pitch, so bank pins stay on track.
set banks [top_bank_instances]
set master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set upper_y [expr {$core_y0 + 0.27 * floor(($core_y1 - $bank_height - $core_y0) / 0.27)}]
set lower_y $core_y0

foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [top_snap [expr {$::env(SIDE_MARGIN) + $column * ($bank_width + $::env(BANK_CHANNEL))}] 0.432]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# spine rows
# Rows are kept only between the bank rows, 1.08 um clear of the pin edges, so every top cell sits in the spine.
set spine_y0 [expr {$lower_y + $bank_height}]
set spine_y1 $upper_y
set keepout 1.08
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$y0 < $spine_y0 + $keepout || $y1 > $spine_y1 - $keepout} {
    odb::dbRow_destroy $row
  }
}
utl::info FLW 932 [format "spine %.2f to %.2f um, %d rows" $spine_y0 $spine_y1 [llength [$block getRows]]]

# completion logic
# The completion queue is held to the east end of the spine, beside the completion pins. Left to the
# placer it settles near the middle, and cpl_ready then spends half its 570 ps on the wire. The tracker
# stays free, since holding it east too stretched its one-cycle paths from the ingress across the die.
set region [odb::dbRegion_create $block completion]
odb::dbBox_create $region [expr {int(($die_x1 - 120) * $dbu)}] [expr {int(($spine_y0 + $keepout) * $dbu)}] \
  [$core xMax] [expr {int(($spine_y1 - $keepout) * $dbu)}]
set group [odb::dbGroup_create $region completion]
foreach inst [$block getInsts] {
  if {[regexp {^\\?u_completion_queue\.} [$inst getName]]} {
    $group addInst $inst
  }
}

# dispatch window
# Left free, the placer packs u_dispatch's window and selection logic, half the top's cell area, into
# one block at the full density, and the horizontal layers overflow around it (top-grt-probe-1). A
# partial blockage leaves global placement 65% of the spine's sites from 40 um off the west edge to
# 110 um east of the second bank column's middle, so that at the flow's density of 0.55 the block
# spreads to about 36%. The block settles anywhere from x = 70 to 260 um, and against the edge of a
# narrower blockage its cells pile up at the full density. A fence of the window's own made global
# placement diverge (GPL-0307) while the window was still spreading.
# Global placement counts the blockage's withheld sites against the completion region as well, wherever
# they lie: at 60% from 20 um off the edge they outgrew that region's area, and it diverged (GPL-0305).
set column [[lindex $banks 1] getBBox]
set blockage_x0 [expr {[$core xMin] + round(40 * $dbu)}]
set blockage_x1 [expr {([$column xMin] + [$column xMax]) / 2 + round(110 * $dbu)}]
set blockage [odb::dbBlockage_create $block $blockage_x0 [expr {int(($spine_y0 + $keepout) * $dbu)}] \
  $blockage_x1 [expr {int(($spine_y1 - $keepout) * $dbu)}]]
$blockage setMaxDensity 65
set dispatch [top_dispatch_cells]
set dispatch_area 0.0
foreach inst $dispatch {
  set master [$inst getMaster]
  set dispatch_area [expr {$dispatch_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 934 [format "dispatch blockage x %.2f to %.2f um; window and selection %d cells, %.1f um2" \
  [expr {double($blockage_x0) / $dbu}] [expr {double($blockage_x1) / $dbu}] \
  [llength $dispatch] $dispatch_area]

# pins
set spine_range [format "%.2f-%.2f" [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]]
set middle [expr {$die_x1 / 2}]

# M7 pins on the north and south edges stay off the tracks under the M7 straps
lassign [dict get $::top_straps M7] width pitch offset
set strap_tracks {}
for {set x [expr {$core_x0 + $offset}]} {$x < $core_x1} {set x [expr {$x + $pitch / 2}]} {
  lappend strap_tracks [list [expr {$x - 0.2}] [expr {$x + $width + 0.2}]]
}

# host memory on the north edge, in the middle half: responses west of the centre, requests east of it
set responses [concat [bus_ports mem_rsp_valid] [bus_ports mem_rsp_ready] [bus_ports mem_rsp_tag] [bus_ports mem_rsp_data]]
set requests [concat [bus_ports mem_req_valid] [bus_ports mem_req_ready] [bus_ports mem_req_write] \
  [bus_ports mem_req_tag] [bus_ports mem_req_addr] [bus_ports mem_req_data]]
top_place_edge_pins $responses top M7 [expr {$die_x1 / 4}] [expr {$middle - 1}] $strap_tracks
top_place_edge_pins $requests top M7 [expr {$middle + 1}] [expr {3 * $die_x1 / 4}] $strap_tracks

# clock and core reset at the middle of the south edge, below the centre of the spine
top_place_edge_pins {core_clk core_rst_n} bottom M7 [expr {$middle - 2}] [expr {$middle + 2}] $strap_tracks

# ingress and scan entry on the west edge, facing the ingress registers
set west [concat [bus_ports scan_mode] [bus_ports scan_en] [bus_ports scan_in] \
  [bus_ports in_valid] [bus_ports in_ready] [bus_ports in_last] [bus_ports in_data]]
set_io_pin_constraint -pin_names $west -region left:$spine_range -group -order

# completions, register port and scan exit on the east edge, beside the tracker and the register block
set east [concat [bus_ports cpl_valid] [bus_ports cpl_ready] [bus_ports cpl_status] [bus_ports cpl_id] \
  [bus_ports reg_clk_phase] [bus_ports reg_rst_n]]
# sorted by name, since the timer's port handles sort differently from run to run
lappend east {*}[lsort -dictionary [lmap port [get_ports axi_*] {get_name $port}]]
set east [concat $east [bus_ports scan_out]]
set_io_pin_constraint -pin_names $east -region right:$spine_range -group -order

# The placement stage runs place_pins again on these two groups, within the same regions and order.
place_pins -hor_layers M4 -ver_layers M7 -min_distance 2 -min_distance_in_tracks
