# Functional ECO on the base revision's routed database, up to a repaired database with routing guides. The ECO
# netlist is compared with the base netlist, the cones that changed are copied into the database beside the cells
# they connect to, new flops join the clock leaf of the dictionary arbiters' freeze flop and the nearest scan chain,
# the changed logic is repaired, and the changed nets lose their wires. flow/eco_layout_route.tcl routes them.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco_base.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/eco_cones.tcl
source $::env(FLOW_SCRIPTS)/eco_patch.tcl
source $::env(FLOW_SCRIPTS)/eco_layout_repair.tcl

set block [ord::get_db_block]
remove_fillers

# The incremental global route follows every cell and net that changes from here on. Resizing on a routed database
# also crashes in the router's callbacks without it.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# patch
eco_read_netlist B $::env(ECO_BASE_NETLIST)
eco_read_netlist E $::env(ECO_NETLIST)
eco_signatures B
eco_signatures E
file mkdir $::env(OBJECTS_DIR)/eco_proof
set changed [eco_compare $::env(OBJECTS_DIR)/eco_proof]
set plan [eco_plan $changed]
eco_report_plan $plan $::env(REPORTS_DIR)/7_eco_plan.txt
eco_apply $plan
eco_sweep
eco_place
eco_stitch $::env(ECO_BASE_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt
eco_sweep
global_connect
utl::info FLW 990 "$eco_added cells added, $eco_removed removed, [dict size $eco_touched] nets to route again."

# changed logic
set patched [eco_cell_states]
set patch_added $eco_added
set patch_removed $eco_removed
eco_find_cone
set taken [eco_take_hold_buffers]
foreach inst $eco_new_insts {
  foreach net [eco_output_nets $inst] {
    eco_rebuild_tree $net 10 BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  }
}
eco_find_cone
eco_isolate_new_loads 4 BUFx4f_ASAP7_75t_R
eco_find_cone

# Hold buffers go back where the short paths need them, on estimated wires. The setup margin, checked with each
# buffer in place, keeps them off pins that a late path passes.
set setup_margin 15
# 15 ps of hold, as the base's timing ECO repairs (flow/eco_repair.tcl): with 10, a clean build's ECO revision signed
# off at +1.4 ps.
set hold_margin 15
estimate_parasitics -placement
dict for {endpoint buffers} $taken {
  foreach buffer $buffers {
    if {[get_property [sta::find_pin $endpoint] slack_min] >= $hold_margin
        || ![eco_give_hold_buffer $endpoint $buffer $setup_margin]} {
      odb::dbInst_destroy $buffer
      incr eco_removed
    }
  }
}

# timing with the base's routed parasitics
eco_read_parasitics $::env(RESULTS_DIR)/7_eco_base.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_report_endpoints

# The routed values are read again after the new buffers, since the resizer refuses nets that the estimator has not
# seen (EST-0104).
if {[llength [eco_isolate_register_loads $setup_margin BUFx4f_ASAP7_75t_R]] > 0} {
  eco_find_cone
  eco_read_parasitics $::env(RESULTS_DIR)/7_eco_base.spef
  eco_report_endpoints
}

# Slew, then setup on the changed logic. The nets that feed it keep their routed values and are held: buffering one
# of them replaced its routed values by an estimate that read as a gain, and the resizer then strung up to eight
# buffers on it. Their drivers may still grow. Delay cells stay as they are.
set repair_cells [dict create]
dict for {inst unused} $eco_cone {
  if {![eco_is_delay_cell $inst]} {
    dict set repair_cells $inst 1
  }
}
dict for {net unused} $eco_input_nets {
  set driver [eco_driver_iterm $net]
  if {$driver ne "NULL" && [eco_is_gate [$driver getInst]] && ![eco_is_delay_cell [$driver getInst]]} {
    dict set repair_cells [$driver getInst] 1
  }
}
eco_hold_except $repair_cells $eco_cone_nets 1
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer" -skip_pin_swap -skip_gate_cloning \
  -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose
eco_release
eco_report_endpoints

# hold, with delay cells on the changed logic, the nets that feed it and the nets on changed register pins
eco_find_cone
set hold_cells $repair_cells
dict for {inst unused} $eco_cone {
  dict set hold_cells $inst 1
}
set hold_nets [dict merge $eco_cone_nets $eco_input_nets]
foreach name [dict keys $eco_endpoints] {
  dict set hold_nets [[eco_find_iterm $name] getNet] 1
}
# A held driver stops the buffer insertion with RSZ-3009, and so does a driver whose violating loads are all held:
# every cell with an input on these nets stays free (eco_hold_except in flow/eco_layout_repair.tcl).
dict for {net unused} $hold_nets {
  set driver [eco_driver_iterm $net]
  if {$driver ne "NULL"} {
    dict set hold_cells [$driver getInst] 1
  }
}
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
eco_hold_except $hold_cells $hold_nets 2
repair_timing -hold -hold_margin $hold_margin -verbose
eco_release
set_dont_use $delay_cells

# legalize new, resized and moved cells around the others
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $patched $name] || [lindex [dict get $patched $name] 0] ne [[$inst getMaster] getName]
      || [lrange [dict get $patched $name] 1 2] ne [$inst getLocation]} {
    dict set movable $inst 1
  }
}
eco_legalize $movable

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $patched $name]} {
    incr added
  } else {
    lassign [dict get $patched $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
utl::info FLW 1035 "The patch added $patch_added cells and removed $patch_removed. The repair added $added,\
  removed [expr {$eco_removed - $patch_removed}], resized $resized and moved $moved."
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
eco_report_endpoints
set endpoint_pins [lmap name [dict keys $eco_endpoints] {sta::find_pin $name}]
report_checks -path_delay max -to $endpoint_pins -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1
report_checks -path_delay min -to $endpoint_pins -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1
report_check_types -max_slew -max_capacitance -violators

# routing guides
foreach net [dict keys $eco_touched] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
utl::info FLW 995 "[dict size $eco_touched] nets to route again; placement violations [check_placement -verbose]."
orfs_write_db $::env(RESULTS_DIR)/7_eco_patched.odb
