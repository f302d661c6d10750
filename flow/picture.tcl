# a small picture of a database for the run records: QT_QPA_PLATFORM=offscreen openroad -gui
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# macros, M5 straps and placement density; single cells would make the file too large
# PICTURE_LAYERS names the routing layers to show (M5 by default); a routed database shows its wires
# on them in place of the density map
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "M5"}]
gui::set_display_controls "Layers/*" visible false
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible [info exists ::env(PICTURE_LAYERS)]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
if {![info exists ::env(PICTURE_LAYERS)]} {
  gui::set_heatmap Placement GridX 2.16
  gui::set_heatmap Placement GridY 2.16
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 640 $::env(PICTURE_PNG)
exit
