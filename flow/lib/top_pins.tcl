# ports in order, spread evenly over the free tracks of a vertical layer between from and to (um)
# on the top or bottom edge; a track inside any {low high} interval of keepouts is left free
proc top_place_edge_pins {ports edge layer from to keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]

  set free {}
  foreach track [$grid getGridX] {
    set x [expr {double($track) / $dbu}]
    if {$x < $from || $x > $to} {
      continue
    }
    set blocked 0
    foreach interval $keepouts {
      if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $x
    }
  }
  if {[llength $free] < [llength $ports]} {
    utl::error FLW 941 "[llength $ports] pins need more than the [llength $free] free $layer tracks on the $edge edge"
  }

  set die [$block getDieArea]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set depth [expr {8 * $width}]
  if {$edge eq "top"} {
    set y [expr {double([$die yMax]) / $dbu - $depth / 2}]
  } else {
    set y [expr {double([$die yMin]) / $dbu + $depth / 2}]
  }
  set step [expr {double([llength $free]) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $depth] -force_to_die_boundary
    incr index
  }
  utl::info FLW 942 [format "%d pins on %s of the %s edge, one in %.1f free tracks" [llength $ports] $layer $edge $step]
}
