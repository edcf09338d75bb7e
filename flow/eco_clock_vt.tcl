# The repair's clock-net splits are judged on estimated wires. Routed, a few leaves that also took the clock of a
# far clock-gate copy stayed near the 60 ps limit at TT (run 12: 13 pins on 3 leaves, up to 70.4 ps), so the driver of
# every clock net with a pin over 57 ps at TT is listed for a swap to SLVT, which keeps its pins and wires.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco_repaired.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/7_eco_repaired.spef

set slew_limit 57.0
set drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $slew_limit} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^BUFx[0-9]+_ASAP7_75t_[RL]$} $master]} {
    utl::warn FLW 1125 "[get_full_name $pin] is at [format %.1f $slew] ps behind $master, which has no SLVT swap here."
    continue
  }
  dict set drivers [get_full_name $cell] [regsub {_[RL]$} $master _SL]
  utl::info FLW 1126 "[get_full_name $pin]: [format %.1f $slew] ps at TT behind [get_full_name $cell]."
}

# A split copy hung on a tree buffer's net loads it with a long wire. Behind clkbuf_4_13_0_clk_regs in run 12 that
# took a port clock buffer's input to 96.7 ps, and its two output registers to 45 ps after the mean arrival against
# the 30 ps allowed. A port clock buffer (flow/port_clocks.tcl) whose input is over 90 ps at TT goes to SLVT with its
# driver. Inner tree buffers reach 80 to 105 ps there too, but moving them would move whole subtrees.
foreach cell [get_cells port_clock_*] {
  set master [get_property $cell ref_name]
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  if {![regexp {^BUFx[0-9]+_ASAP7_75t_[RL]$} $master] || [llength $pin] != 1} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 90.0} {
    continue
  }
  dict set drivers [get_full_name $cell] [regsub {_[RL]$} $master _SL]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set driver_master [get_property $driver ref_name]
  if {[regexp {^BUFx[0-9]+_ASAP7_75t_[RL]$} $driver_master]} {
    dict set drivers [get_full_name $driver] [regsub {_[RL]$} $driver_master _SL]
  }
  utl::info FLW 1132 "[get_full_name $pin]: [format %.1f $slew] ps at TT, behind [get_full_name $driver]."
}

set out [open $::env(RESULTS_DIR)/7_eco_clock_swaps.txt w]
dict for {cell master} $drivers {
  puts $out [list $cell $master]
}
close $out
utl::info FLW 1127 "[dict size $drivers] clock drivers to swap to SLVT."
