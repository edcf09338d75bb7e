# Closure of the ECO revision on its routed database, after the launch flop swaps (flow/eco_layout_flops.tcl), with
# the block's own constraints and the routed parasitics of each corner; every net that a step here changes is
# estimated again until it is routed. Three steps, each on its own misses, then the changed nets are routed again by
# flow/eco_route.tcl:
#  1. Clock gate enables. A setup miss at a clock gate's enable pin, driven by a buffer of the data path, takes the pin
#     onto that buffer's input net, one buffer earlier. The scan enable reaches the reg_clk gates' SE pins across the
#     1 ns between the nearest edges of the two clocks, and its input delay follows the clk register that sign-off
#     takes as the reference for port budgets, which the ECO moves. No clock gate or clock net changes, since the
#     ECO revision's clock tree is frozen.
#  2. Hold. A delay cell goes in front of each register or macro pin whose hold slack is below the hold margin (6 ps):
#     the smallest of HB1 to HB4 that reaches it, or a smaller one where that leaves setup under the setup margin
#     (10 ps). The ECO layout repairs hold only on estimated wires, before routing.
#  3. Reuse. A cell that the ECO adds (a gate of the patch, a buffer of its repair or a delay cell of step 2) takes the
#     site, orientation and name of a base cell that the ECO removed, of the same function and at least as wide, in
#     the same region, within ECO_REUSE_DISTANCE um (40), where no cell overlaps that site: the base cell stays where
#     it stood, with the added cell's master where the two differ in drive or threshold voltage, and only its wiring
#     changes. Nearest pairs go first. A move stands only where the worst setup and hold slack through the cell and
#     through the drivers of its inputs, its own nets estimated at both places, stay at or above the lesser of their
#     value before and the margin.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# in the SDC's unit, ps
set setup_margin 10
set hold_margin 6
set reuse_distance [expr {[info exists ::env(ECO_REUSE_DISTANCE)] ? $::env(ECO_REUSE_DISTANCE) : 40}]

# Every net is estimated first, which the estimator needs before it can estimate a single net, and the routed
# values then replace the estimates.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
est::set_parasitics_src placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# A pin connected again tells the timer that its net changed, which an estimate alone does not, and the net is
# estimated anew where the cell stands.
proc refresh {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $iterm disconnect
      $iterm connect $net
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_slack {iterm kind} {
  set pin [sta::find_pin [iterm_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1190 "The timer does not find pin [iterm_name $iterm]."
  }
  return [get_property $pin $kind]
}

# 1. clock gate enables
set rewired 0
set changed_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  # an output port is no gate
  if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} iterm] || $iterm eq "NULL" || $iterm eq ""
      || ![string match ICG* [[[$iterm getInst] getMaster] getName]]
      || [[$iterm getMTerm] getName] ni {SE ENA}} {
    continue
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    utl::warn FLW 1191 "[iterm_name $iterm] misses setup and is not driven by a buffer."
    continue
  }
  set old_net [$iterm getNet]
  set new_net [[[$driver getInst] findITerm A] getNet]
  set upstream [net_driver $new_net]
  if {$new_net eq "NULL" || [$new_net getSigType] ne "SIGNAL" || $upstream eq "NULL"} {
    continue
  }
  set slack [pin_slack $iterm slack_max]
  set upstream_slack [pin_slack $upstream slack_max]
  $iterm disconnect
  $iterm connect $new_net
  est::estimate_parasitic_net [sta::find_net [$old_net getName]]
  est::estimate_parasitic_net [sta::find_net [$new_net getName]]
  set after [pin_slack $iterm slack_max]
  set upstream_after [pin_slack $upstream slack_max]
  set hold_after [pin_slack $iterm slack_min]
  if {$after < $setup_margin && $after <= $slack || $upstream_after < min($upstream_slack, $setup_margin)
      || $hold_after < $hold_margin} {
    $iterm disconnect
    $iterm connect $old_net
    est::estimate_parasitic_net [sta::find_net [$old_net getName]]
    est::estimate_parasitic_net [sta::find_net [$new_net getName]]
    utl::info FLW 1192 "[iterm_name $iterm] stays on [$old_net getName]: on [$new_net getName] setup\
      [format %.1f $after] ps (before [format %.1f $slack]), at its driver [format %.1f $upstream_after] ps."
  } else {
    incr rewired
    lappend changed_nets [$old_net getName] [$new_net getName]
    utl::info FLW 1193 "[iterm_name $iterm] moves from [$old_net getName] to [$new_net getName], ahead of\
      [[$driver getInst] getName]: setup [format %.1f $slack] to [format %.1f $after] ps, at the net's driver\
      [format %.1f $upstream_slack] to [format %.1f $upstream_after] ps, hold [format %.1f $hold_after] ps."
  }
}
utl::info FLW 1194 "$rewired clock gate enable pins moved one buffer earlier."
report_worst_slack -max -digits 1

# 2. hold
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells [lmap master $delay_masters {string cat */ $master}]]
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
  if {[catch {get_pins [get_property $path endpoint]} pin] || [llength $pin] != 1} {
    utl::warn FLW 1195 "Hold miss at [get_full_name [get_property $path endpoint]], which is no cell pin."
    continue
  }
  lappend endpoints [get_full_name $pin]
}
# Each delay cell is made in the database, which leaves the estimator with nets it has not seen (EST-0104 in
# insert_buffer), so every net is read again once they are all in, and each changed net is estimated.
set delays 0
set hold_cells {}
foreach name [lsort -unique $endpoints] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set hold [pin_slack $iterm slack_min]
  set setup [pin_slack $iterm slack_max]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  incr delays
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] eco_hold_$delays]
  set output [odb::dbNet_create $block eco_hold_net_$delays]
  $output setSigType SIGNAL
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend changed_nets [$net getName] [$output getName]
  lappend hold_cells [list $buffer $iterm $name $hold $setup]
}
if {$delays > 0} {
  suppress_message STA 1651
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  est::set_parasitics_src placement
  unsuppress_message STA 1651
  foreach name [lsort -unique $changed_nets] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
foreach cell $hold_cells {
  lassign $cell buffer iterm name hold setup
  set buffer_name [$buffer getName]
  foreach master $delay_masters {
    if {[[$buffer getMaster] getName] ne $master} {
      replace_cell [get_cells $buffer_name] $master
    }
    refresh $buffer
    if {[pin_slack $iterm slack_min] >= $hold_margin} {
      break
    }
  }
  # a delay cell that leaves setup under its margin goes back to the smallest that keeps it
  while {[pin_slack $iterm slack_max] < $setup_margin && [[$buffer getMaster] getName] ne [lindex $delay_masters 0]} {
    set index [lsearch $delay_masters [[$buffer getMaster] getName]]
    replace_cell [get_cells $buffer_name] [lindex $delay_masters [expr {$index - 1}]]
    refresh $buffer
  }
  utl::info FLW 1197 "$buffer_name ([[$buffer getMaster] getName]) in front of $name: hold [format %.1f $hold] to\
    [format %.1f [pin_slack $iterm slack_min]] ps, setup [format %.1f $setup] to\
    [format %.1f [pin_slack $iterm slack_max]] ps."
}
set_dont_use [get_lib_cells [lmap master $delay_masters {string cat */ $master}]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the new cells legalized around the others, in no region: flow/join_regions.tcl would also take base buffers into
# regions that they stand outside of, held here where they are
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    refresh $inst
  }
}
utl::info FLW 1198 "$delays delay cells placed; placement violations [check_placement -verbose]."
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# 3. reuse: the base's cells, and the sites of those that the ECO removed
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(RESULTS_DIR)/7_eco_base.odb
set base_block [[$base_db getChip] getBlock]
# a master's function: its name without drive strength and threshold voltage (the HB delay cells are one buffer)
proc family {master} {
  set name [$master getName]
  if {[regexp {^HB[0-9]} $name]} {
    return HB
  }
  if {![regexp {^(.+?)x(p?[0-9]+)f?_ASAP7_75t_(R|L|SL)$} $name -> stem]} {
    return $name
  }
  return "$stem [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]"
}
set removed [dict create]
foreach inst [$base_block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$block findInst $name] eq "NULL" && [$master getType] eq "CORE" && [$master findMTerm CLK] eq "NULL"} {
    set group [$inst getGroup]
    dict set removed $name [list [family $master] [$inst getBBox] [$inst getOrient] \
      [expr {$group eq "NULL" ? "" : [$group getName]}] [$master getName]]
  }
}
proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# Every cell that the ECO adds, registers and clock gates aside, against every removed cell of its function that is
# at least as wide, in the same region and near enough. Fillers and decaps are not cells here: they leave with
# remove_fillers and come back with the fill.
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$base_block findInst $name] ne "NULL" || [$master findMTerm CLK] ne "NULL" || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set function [family $master]
  set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
  dict for {base_name state} $removed {
    lassign $state base_function box orient base_group
    if {$base_function ne $function || $base_group ne $group || [$box getDX] < [$master getWidth]} {
      continue
    }
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance <= $reuse_distance * $dbu} {
      lappend pairs [list $distance $name $base_name]
    }
  }
}
# a removed cell's site is free when no cell overlaps it
set sites [dict create]
foreach pair $pairs {
  set box [lindex [dict get $removed [lindex $pair 2]] 1]
  dict set sites [$box yMin] [lindex $pair 2] 1
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set rows [dict keys $sites]
  } elseif {[dict exists $sites [$box yMin]]} {
    set rows [list [$box yMin]]
  } else {
    continue
  }
  foreach row $rows {
    foreach base_name [dict keys [dict get $sites $row]] {
      lassign [box_list [lindex [dict get $removed $base_name] 1]] x0 y0 x1 y1
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        dict set taken $base_name 1
      }
    }
  }
}
proc watched_slack {watched kind} {
  tcl::mathfunc::min {*}[lmap iterm $watched {pin_slack $iterm $kind}]
}
set reused [dict create]
set used [dict create]
set reuses 0
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name base_name
  if {[dict exists $reused $name] || [dict exists $used $base_name] || [dict exists $taken $base_name]} {
    continue
  }
  set inst [$block findInst $name]
  lassign [dict get $removed $base_name] function box orient group base_master
  # the worst slack through the cell and through the drivers of its inputs, its own nets estimated
  set watched {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend watched $iterm
    } else {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend watched $driver
      }
    }
  }
  refresh $inst
  set setup_before [watched_slack $watched slack_max]
  set hold_before [watched_slack $watched slack_min]
  set location [$inst getLocation]
  set old_orient [$inst getOrient]
  $inst setOrient $orient
  $inst setLocation [$box xMin] [$box yMin]
  refresh $inst
  set setup_after [watched_slack $watched slack_max]
  set hold_after [watched_slack $watched slack_min]
  set master [[$inst getMaster] getName]
  set text "on the site of $base_name ($base_master), [format %.1f [expr {$distance / double($dbu)}]] um away, setup\
    [format %.1f $setup_before] to [format %.1f $setup_after] ps, hold [format %.1f $hold_before] to\
    [format %.1f $hold_after] ps"
  if {$setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
    $inst setOrient $old_orient
    $inst setLocation {*}$location
    refresh $inst
    utl::info FLW 1199 "$name ($master) stays: $text."
    continue
  }
  dict set reused $name $base_name
  dict set used $base_name 1
  incr reuses
  utl::info FLW 1200 "$name ($master) takes the site and name of $base_name: $text."
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 1201 "Placement violations after the reuse: [check_placement -verbose]."

# every net whose pins changed or whose cells moved loses its wires; the router keeps the guides
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $connections $name] ||
      [dict get $connections $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_close.rpt
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# the reused cells take the names of the base cells whose sites they stand on, once timing is done
dict for {name base_name} $reused {
  if {![[$block findInst $name] rename $base_name]} {
    utl::error FLW 1202 "$name could not take the name $base_name."
  }
}

# the ECO against the base, as sign-off's goals count it: by name, master and place
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set base [$base_block findInst [$inst getName]]
  if {$base eq "NULL"} {
    incr added
    continue
  }
  if {[[$base getMaster] getName] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[$base getLocation] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 1203 "[dict size $touched] nets touched, the wires of $rerouted removed; $reuses cells on removed base\
  cells' sites. Against the base, before fill: $added cells added, $resized resized,\
  $moved moved."
global_connect
orfs_write_db $::env(RESULTS_DIR)/7_eco_placed.odb
