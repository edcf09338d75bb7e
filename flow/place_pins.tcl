source $::env(FLOORPLAN_OUT)/floorplan.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# pins are snapped onto the die edge
suppress_message PPL 70

set pin_length 0.192
set pin_width 0.024
foreach pin $pin_plan {
  lassign $pin name edge layer position
  switch $edge {
    west  { set location [list 0 $position]; set size [list $pin_length $pin_width] }
    east  { set location [list $die_x1 $position]; set size [list $pin_length $pin_width] }
    north { set location [list $position $die_y1]; set size [list $pin_width $pin_length] }
    south { set location [list $position 0]; set size [list $pin_width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
