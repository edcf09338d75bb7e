# Timing and slew repair on the routed database, against the block's own constraints (without the flow's extra
# lookahead uncertainty) and the routed parasitics of each corner. Untouched nets keep their extracted values, and
# each net that a change touches is estimated again until it is routed. Only new and resized cells move, and only
# their nets and the split clock nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco_swapped.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Every net is estimated first, which the estimator needs before it can estimate a single net, and the routed
# values then replace the estimates. Nets that the repair changes are estimated as placed.
proc read_routed_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_swapped.spef
  }
  est::set_parasitics_src placement
}
read_routed_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set db [ord::get_db]
set block [ord::get_db_block]
# cell masters and places, and net connections, to find what the repair changes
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
set touched [dict create]

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# delay buffers for early port registers chosen at SS by flow/eco_port_delays.tcl, then the clock splits chosen at
# TT by flow/eco_clock.tcl, in one format
set splits 0
foreach list_file {7_eco_port_delays.txt 7_eco_clock_splits.txt} {
  set in [open $::env(RESULTS_DIR)/$list_file]
  while {[gets $in line] >= 0} {
    lassign $line name master original net_name part_name x y pins inputs
    set gate [$block findInst $original]
    set net [$block findNet $net_name]
    if {$gate eq "NULL" || $net eq "NULL"} {
      utl::error FLW 1110 "Clock split $name does not fit the database."
    }
    set clone [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin input_name} $inputs {
      set input [$block findNet $input_name]
      if {$input eq "NULL"} {
        utl::error FLW 1117 "Net $input_name of clock split $name is not in the database."
      }
      [$clone findITerm $pin] connect $input
      dict set touched $input_name 1
    }
    set part [odb::dbNet_create $block $part_name]
    $part setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $part setNonDefaultRule [$net getNonDefaultRule]
    }
    # the copy's own output: a copy of the net's driver, or a delay buffer for early port registers
    foreach iterm [$clone getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $part
      }
    }
    set groups {}
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {[$iterm getNet] ne $net} {
        utl::error FLW 1111 "$inst_name/$pin_name is not on [$net getName]."
      }
      $iterm disconnect
      $iterm connect $part
      lappend groups [[$iterm getInst] getGroup]
    }
    # a copy joins the region of its sinks when they all share one
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $clone
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    dict set touched [$net getName] 1
    dict set touched [$part getName] 1
    incr splits
  }
  close $in
}

# The splits leave the estimator with nets it has not seen, which the repairs refuse (EST-0104), so every net is
# read again and the touched ones are estimated. The split nets' routed values name pins that have left them.
suppress_message STA 1651
read_routed_parasitics
unsuppress_message STA 1651
foreach name [dict keys $touched] {
  est::estimate_parasitic_net [sta::find_net $name]
}
utl::info FLW 1112 "$splits clock driver copies and port delay buffers added."
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew, then setup, then hold, each with a small margin. Registers keep their masters, since every scan flop and
# clock gate is in DONT_USE_CELLS.
repair_design -slew_margin 5 -cap_margin 5 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Registers keep RVT and SLVT is capped at 25% of cells, so setup is repaired by sizing and buffering alone.
repair_timing -setup -setup_margin 15 -sequence "sizeup,swap,buffer" -skip_vt_swap -skip_crit_vt_swap \
  -skip_gate_cloning -skip_last_gasp -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold is repaired to 15 ps. With 10 ps, run 13 signed off at +5.4 ps, and a clean build of the same flow inputs at
# +5.2 ps for this revision and +1.4 ps for the ECO revision: routing and the later swaps take 5 to 9 ps, and a build
# that routes differently must still end above zero.
set hold_margin 15
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
set_dont_use $delay_cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# legalize the new and resized cells around the others
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_SCRIPTS)/join_regions.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 1113 "[llength $moved] cells added or resized; placement violations [check_placement -verbose]."

# route again every net whose pins changed or whose cells moved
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

# Only the touched nets lose their wires, and flow/eco_route.tcl routes them. Routed so, the nets beside new cells made
# the router stop on pins without an access point in run 12's trials (DRT-1231: a scan-enable pin in one, and a
# register's data pin in a later one), since it finds access points only for the pins of the nets it routes; the
# stage then routes every signal and clock net again from its kept guide (ECO_ROUTE_ALL in flow/eco_route.tcl), which
# took 80 minutes on run 13 where the changed nets alone take about a quarter of that.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 1114 "[dict size $touched] nets touched; the wires of $rerouted of them removed, their guides kept."
global_connect
orfs_write_db $::env(RESULTS_DIR)/7_eco_placed.odb
