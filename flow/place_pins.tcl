source $::env(FLOORPLAN_OUT)/floorplan.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# pins are snapped onto the die edge
suppress_message PPL 70

set pin_length 0.192
# the minimum width of each pin layer
set pin_widths {M4 0.024 M5 0.024 M6 0.032}
foreach pin $pin_plan {
  lassign $pin name edge layer position
  set pin_width [dict get $pin_widths $layer]
  set locations [dict create west [list 0 $position] east [list $die_x1 $position] \
    north [list $position $die_y1] south [list $position 0]]
  set location [dict get $locations $edge]
  if {$edge in {west east}} {
    set size [list $pin_length $pin_width]
  } else {
    set size [list $pin_width $pin_length]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
