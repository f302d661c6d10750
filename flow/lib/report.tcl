# one line of figures for the run table
proc report_block_figures {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "TAPCELL*" [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
        incr flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "figures %s: cells %d flops %d cell_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.1f wns_ns %.3f tns_ns %.2f hold_wns_ns %.3f" \
    $label $cells $flops $cell_area $macro_area $utilization $wns $tns $hold]
}
