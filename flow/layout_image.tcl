read_db $::env(PLACED_DB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true

if {[info exists ::env(LAYOUT_ROUTED)] && $::env(LAYOUT_ROUTED)} {
  # signal layers of a routed database, without the supply straps above them
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  # Cells are smaller than a pixel at this size, so their density is drawn instead.
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 640 $::env(LAYOUT_IMAGE)
