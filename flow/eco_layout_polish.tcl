# Setup misses that the ECO's routing leaves on its extracted parasitics are mended by threshold-voltage swaps of
# gates, which keep every pin and wire, as the base revision's polish does (flow/eco_polish.tcl). Registers and the
# clock tree are frozen and stay as they are. ECO_POLISH_STEP=choose reads the routed ECO database and its
# extraction and writes the swaps to 7_eco_layout_swaps.txt; ECO_POLISH_STEP=apply applies them to a fresh copy of
# the database with swapMaster, since swaps made in a session with an incremental global route open leave the nets
# of the swapped cells without wires in the database that it writes. Swaps that take hold below its figure before
# them, or below 1 ps, are reported with a warning, and sign-off judges hold.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_POLISH_STEP)
set swap_file $::env(RESULTS_DIR)/7_eco_layout_swaps.txt

if {$step eq "choose"} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # a swap passes through the global router's callbacks, which need an incremental route started
  global_route -start_incremental
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set hold_before [sta::worst_slack_cmd min]
  set_dont_touch [all_registers -cells]
  set frozen 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch true
        incr frozen
      }
    }
  }
  utl::info FLW 1148 "$frozen clock drivers held."
  repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp -verbose
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  if {[sta::worst_slack_cmd min] < min($hold_before, 1e-12)} {
    utl::warn FLW 1140 "The swaps take hold to [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
  }

  set out [open $swap_file w]
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 1141 "The polish added $name."
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
      puts $out "$name [dict get $before $name] $master"
      incr swaps
    }
  }
  close $out
  utl::info FLW 1142 "$swaps threshold-voltage swaps written to 7_eco_layout_swaps.txt."
} elseif {$step eq "apply"} {
  load_design 6_final.odb 6_final.sdc
  set db [ord::get_db]
  set block [ord::get_db_block]
  global_route -start_incremental
  set in [open $swap_file]
  set swaps 0
  while {[gets $in line] >= 0} {
    # split on spaces, not read as a Tcl list, which would drop the backslashes of escaped instance names
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 3} {
      utl::error FLW 1143 "Unreadable swap line: $line"
    }
    lassign $fields name old new
    set inst [$block findInst $name]
    set master [$db findMaster $new]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 1144 "Swap $line does not fit the routed database."
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 1145 "swapMaster failed on $name."
    }
    incr swaps
  }
  close $in
  utl::info FLW 1146 "$swaps threshold-voltage swaps applied."
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
} else {
  utl::error FLW 1147 "ECO_POLISH_STEP is '$step'; it must be choose or apply."
}
