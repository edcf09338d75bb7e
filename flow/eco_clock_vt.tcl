# The repair's clock-net splits are judged on estimated wires. Routed, a few leaves that also took the clock of a
# far clock-gate copy stayed near the 60 ps limit at TT (run 12: 13 pins on 3 leaves, up to 70.4 ps), so the driver of
# every clock net with a clock pin over 52 ps at TT is listed for a swap to SLVT, which keeps its pins and wires. The
# flow holds every clock pin (registers, clock gates and SRAMs) to 55 ps at TT, 5 ps inside sign-off's limit, so that
# a build that routes differently stays under it. Clock gates have SLVT twins too. A pin over 55 ps whose driver has
# no swap left stops the stage (FLW-1125), since no later stage mends it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco_repaired.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/7_eco_repaired.spef

set swap_limit 52.0
set check_limit 55.0
set drivers [dict create]
set stuck {}
set clock_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
utl::info FLW 1134 "[llength $clock_pins] clock pins of registers, clock gates and SRAMs."
foreach pin $clock_pins {
  set net [get_nets -of_objects $pin]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $swap_limit} {
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUFx[0-9]+|ICGx[0-9a-zA-Z]+)_ASAP7_75t_R$} $master]} {
    if {$slew > $check_limit} {
      lappend stuck "[get_full_name $pin] at [format %.1f $slew] ps behind $master"
    }
    continue
  }
  dict set drivers [get_full_name $cell] [regsub {_R$} $master _SL]
  utl::info FLW 1126 "[get_full_name $pin]: [format %.1f $slew] ps at TT behind [get_full_name $cell]."
}
if {[llength $stuck]} {
  foreach line $stuck {
    utl::warn FLW 1133 "$line, which has no SLVT swap left."
  }
  utl::error FLW 1125 "[llength $stuck] clock pins over $check_limit ps at TT have no SLVT swap left: [lindex $stuck 0]."
}

# A split copy hung on a tree buffer's net loads it with a long wire. Behind clkbuf_4_13_0_clk_regs in run 12 that
# took a port clock buffer's input to 96.7 ps, and its two output registers to 45 ps after the mean arrival against
# the 30 ps allowed. A port clock buffer (flow/port_clocks.tcl) whose input is over 90 ps at TT goes to SLVT, and so
# does its driver where that drives no other branch of the tree. A driver that also drives other tree buffers or
# clock gates stays: an SLVT swap moves its whole subtree, and more at SS than at TT. In run record 18, swapping
# clkbuf_2_2_0_clk_regs, a quarter of the tree, took four host_rd registers to 46.7 ps before the mean at SS and
# hold to -2.6 ps at FF. Inner tree buffers reach 80 to 105 ps there too, and are left alone for the same reason.
foreach cell [get_cells -quiet port_clock_*] {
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
  set driver_net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $driver_net -filter "direction == output"]]
  set driver_master [get_property $driver ref_name]
  set branches 0
  foreach load [get_pins -of_objects $driver_net -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|ICG)} [get_property $load_cell ref_name]] && ![string match port_clock_* [get_full_name $load_cell]]} {
      incr branches
    }
  }
  if {[regexp {^BUFx[0-9]+_ASAP7_75t_[RL]$} $driver_master] && $branches == 0} {
    dict set drivers [get_full_name $driver] [regsub {_[RL]$} $driver_master _SL]
    utl::info FLW 1132 "[get_full_name $pin]: [format %.1f $slew] ps at TT, behind [get_full_name $driver], swapped with it."
  } else {
    utl::info FLW 1132 "[get_full_name $pin]: [format %.1f $slew] ps at TT, behind [get_full_name $driver], which\
      drives $branches other tree buffers or clock gates and stays."
  }
}

# The swaps chosen so far are made in this session before the port registers are read, so that a register behind
# a swapped port clock buffer is not given an SLVT leaf as well. Two SLVT drivers in series took four host_rd
# registers from 18.9 ps after the mean at TT to 25.7 ps before it at SS (run record 18); with the port clock
# buffer alone they read within 15 ps at SS, TT and FF.
dict for {cell master} $drivers {
  replace_cell [get_cells $cell] $master
}

# Port registers: the flow's check holds each within 25 ps of the mean arrival of clk at SS, TT and FF on this
# extraction. The late ones read about alike at the three corners (a clean build of release 1.0: 42.2, 43.1 and 41.5
# ps); early ones read earliest at SS and went behind delay buffers in the timing ECO (flow/eco_port_delays.tcl). A port
# register more than 18 ps after the mean at TT gets an SLVT driver on its leaf (a tree buffer or a clock gate), which
# keeps the pins and wires and takes the leaf's registers a few ps earlier. One still more than 18 ps early at TT is
# named here, and the check after the polish stops the build on any register outside 25 ps.
source $::env(FLOW_SCRIPTS)/port_registers.tcl
proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set all_arrivals [lmap pin [clk_register_pins [all_registers -clock clk -cells]] {mid_arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set port_late 0
foreach pin [port_register_pins] {
  set offset [expr {[mid_arrival $pin] - $mean}]
  if {$offset < -18.0} {
    utl::warn FLW 1136 "Port register [get_full_name $pin] is [format %.1f [expr {-$offset}]] ps before the mean at TT."
    continue
  }
  if {$offset <= 18.0} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set swap [regsub {_[RL]$} $master _SL]
  if {[regexp {^(BUFx[0-9]+|ICGx[0-9a-zA-Z]+)_ASAP7_75t_[RL]$} $master] && $swap ne $master &&
    [[ord::get_db] findMaster $swap] ne "NULL"} {
    dict set drivers [get_full_name $cell] $swap
    incr port_late
    utl::info FLW 1137 "Port register [get_full_name $pin]: [format %+.1f $offset] ps at TT, leaf [get_full_name $cell]."
  } else {
    utl::warn FLW 1138 "Port register [get_full_name $pin] is [format %.1f $offset] ps after the mean at TT\
      behind $master, which has no SLVT swap here."
  }
}
utl::info FLW 1139 "Mean clk arrival [format %.1f $mean] ps at TT; $port_late late port registers get an SLVT leaf."

# Every clk register: sign-off holds each within 50 ps of the mean arrival at every corner, and the flow's check within
# 45. A register more than 35 ps after the mean at TT gets an SLVT driver on its leaf, and one still that late the
# leaf's own driver as well. A driver is swapped only where its subtree holds no port register and no register more
# than 10 ps before the mean, since the swap takes the whole subtree earlier, by more at SS and FF than at TT. In run
# record 18 two leaves under clkbuf_4_9_0_clk_regs reached +63.3 ps at TT and +68.6 ps at SS; with both leaves and
# that buffer at SLVT every register read within 36.2 ps of the mean at SS, TT and FF.
proc subtree_register_pins {inst} {
  set pins {}
  set queue [list $inst]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set load_master [[$load_inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $load_master]} {
          lappend pins [sta::find_pin "[$load_inst getName]/[[$load getMTerm] getName]"]
        } elseif {[regexp {^(BUF|ICG)} $load_master]} {
          lappend queue $load_inst
        }
      }
    }
  }
  return $pins
}

dict for {cell master} $drivers {
  replace_cell [get_cells $cell] $master
}
set port_names [dict create]
foreach pin [port_register_pins] {
  dict set port_names [get_full_name $pin] 1
}
set register_pins [clk_register_pins [all_registers -clock clk -cells]]
set register_late 0
foreach level {leaf parent} {
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $register_pins {mid_arrival $pin}]] / [llength $register_pins]}]
  set candidates [dict create]
  foreach pin $register_pins {
    set offset [expr {[mid_arrival $pin] - $mean}]
    if {$offset <= 35.0} {
      continue
    }
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {$level eq "parent"} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $input] > 1} {
        set input [get_pins [get_full_name $cell]/CLK]
      }
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
    if {![dict exists $candidates [get_full_name $cell]] || $offset > [lindex [dict get $candidates [get_full_name $cell]] 2]} {
      dict set candidates [get_full_name $cell] [list $cell [get_full_name $pin] $offset]
    }
  }
  dict for {name candidate} $candidates {
    lassign $candidate cell pin_name offset
    set master [get_property $cell ref_name]
    set swap [regsub {_R$} $master _SL]
    if {![regexp {^(BUFx[0-9]+|ICGx[0-9a-zA-Z]+)_ASAP7_75t_R$} $master] || [[ord::get_db] findMaster $swap] eq "NULL"} {
      utl::warn FLW 1191 "Register $pin_name is [format %.1f $offset] ps after the mean at TT behind $name ($master),\
        which has no SLVT swap here."
      continue
    }
    set subtree [subtree_register_pins [sta::sta_to_db_inst $cell]]
    if {![llength $subtree]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $subtree {expr {[mid_arrival $pin] - $mean}}]]
    set ports [llength [lmap pin $subtree {if {[dict exists $port_names [get_full_name $pin]]} {set pin} else continue}]]
    if {$ports > 0 || $earliest < -10.0} {
      utl::warn FLW 1192 "Register $pin_name is [format %.1f $offset] ps after the mean at TT behind $name, whose\
        [llength $subtree] registers include $ports port registers and reach [format %+.1f $earliest] ps, so it stays."
      continue
    }
    replace_cell $cell $swap
    dict set drivers $name $swap
    incr register_late
    utl::info FLW 1193 "Register $pin_name: [format %+.1f $offset] ps at TT, $level $name to SLVT\
      ([llength $subtree] registers, the earliest [format %+.1f $earliest] ps)."
  }
}
utl::info FLW 1194 "$register_late clock drivers of late registers get SLVT."

set out [open $::env(RESULTS_DIR)/7_eco_clock_swaps.txt w]
dict for {cell master} $drivers {
  puts $out [list $cell $master]
}
close $out
utl::info FLW 1127 "[dict size $drivers] clock drivers to swap to SLVT."
