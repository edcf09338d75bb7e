# Setup misses that the ECO layout's gate swaps leave (flow/eco_layout_polish.tcl) run from RVT launch flops into
# paths that are SLVT already: on run 14 the decode loop's offset_copy registers at -0.8 ps, after every net was
# routed again from its guide. Their launch flops go to SLVT, as the base revision's polish does (flow/eco_polish.tcl),
# which shortens clock to output and keeps every pin, wire and clock-tree cell. A swap that takes the worst hold below
# its figure before the swap, or below 5 ps, is undone. ECO_FLOPS_STEP=choose reads the ECO's final database with the
# block's own constraints and its extraction and writes the swaps to 7_eco_flop_swaps.txt; ECO_FLOPS_STEP=apply
# applies them to a fresh copy of the database with swapMaster, writes the final views and extracts again, as
# flow/eco_layout_polish.tcl does. The step runs on 6_final in place: on a database whose swaps are made it finds no
# RVT launch flop on a failing path and writes no swap. Clock gates keep their masters, since the ECO revision's clock
# tree is frozen: a setup miss at a gate's enable is closed in flow/eco_layout_close.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_FLOPS_STEP)
set swap_file $::env(RESULTS_DIR)/7_eco_flop_swaps.txt
# in the SDC's unit, ps, as find_timing_paths reads it (2e-12 here read as 2e-12 ps, no margin at all)
set margin 2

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
  set launches {}
  # A path that starts at an input port, such as scan_en into a clock gate's SE pin, has no launch flop.
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
    if {[catch {get_cells -of_objects [get_property $path startpoint]} cells] || [llength $cells] != 1} {
      continue
    }
    lappend launches $cells
  }
  foreach flop [lsort -unique $launches] {
    set master [get_property $flop ref_name]
    if {![regexp {^(SDFH.*)_R$} $master -> stem]} {
      continue
    }
    set hold [sta::worst_slack_cmd min]
    set setup [sta::worst_slack_cmd max]
    replace_cell $flop ${stem}_SL
    if {[sta::worst_slack_cmd min] < min($hold, 5e-12)} {
      replace_cell $flop $master
      utl::info FLW 1150 "[get_full_name $flop] kept at $master, for hold."
    } else {
      utl::info FLW 1151 "[get_full_name $flop] swapped to ${stem}_SL: setup [format %.1f [expr {$setup * 1e12}]] to\
        [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] to\
        [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
    }
  }
  # Pins over the slew limit at SS on the routed extraction: the ECO moved loads of u_sampler.sampler_busy's QN
  # (table_ready) away from it, and build B's ECO revision read 330.3 ps there against the Liberty's 320 ps. The
  # driver of each such pin goes to SLVT, with the same hold guard, and any miss left is named.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::warn FLW 1181 "Slew miss at $name, a pin that the timer does not find by that name."
      continue
    }
    if {[sta::pin_direction $pin] eq "output"} {
      lappend drivers [get_cells -of_objects $pin]
    } else {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend drivers [get_cells -of_objects $driver]
      }
    }
  }
  foreach cell [lsort -unique $drivers] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> stem] || [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL] eq "NULL"} {
      utl::warn FLW 1182 "[get_full_name $cell] ($master) drives a slew miss and has no SLVT swap here."
      continue
    }
    set hold [sta::worst_slack_cmd min]
    replace_cell $cell ${stem}_ASAP7_75t_SL
    if {[sta::worst_slack_cmd min] < min($hold, 5e-12)} {
      replace_cell $cell $master
      utl::info FLW 1183 "[get_full_name $cell] kept at $master, for hold."
    } else {
      utl::info FLW 1184 "[get_full_name $cell] swapped to ${stem}_ASAP7_75t_SL for slew."
    }
  }
  report_check_types -max_slew -violators -corner slow

  # Hold misses that the layout's gate swaps made: a gate that flow/eco_layout_polish.tcl took to SLVT on a failing
  # hold path goes back to its own master and is held, and setup is repaired again by swaps elsewhere. The attempt
  # stands where setup keeps the margin and hold improves, and is undone otherwise. On run record 18's ECO revision
  # the swap of _057717_ took the dictionaries' addr_in[1] pins from +2.1 to -3.7 ps at FF, and its setup path needed
  # more than that gate alone.
  set polish_swaps [dict create]
  set in [open $::env(RESULTS_DIR)/7_eco_layout_swaps.txt]
  while {[gets $in line] >= 0} {
    lassign [split [string trim $line] " "] name old new
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set polish_swaps $inst [list $old $new]
    }
  }
  close $in
  set tried [dict create]
  while {[sta::worst_slack_cmd min] < 0} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] == 1 && [dict exists $polish_swaps [sta::sta_to_db_inst $cell]]} {
          lappend candidates [get_full_name $cell]
        }
      }
    }
    set reverted 0
    foreach name [lsort -unique $candidates] {
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      lassign [dict get $polish_swaps $inst] old new
      if {[get_property $cell ref_name] ne $new} {
        continue
      }
      set hold [sta::worst_slack_cmd min]
      set masters [dict create]
      foreach other [$block getInsts] {
        dict set masters $other [[$other getMaster] getName]
      }
      replace_cell $cell $old
      set_dont_touch $cell
      repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_last_gasp
      unset_dont_touch $cell
      if {[sta::worst_slack_cmd max] < $margin * 1e-12 || [sta::worst_slack_cmd min] <= $hold} {
        utl::info FLW 1185 "$name kept at $new: with it at $old and setup repaired, setup\
          [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold\
          [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
        foreach other [$block getInsts] {
          if {[[$other getMaster] getName] ne [dict get $masters $other]} {
            replace_cell [get_cells [$other getName]] [dict get $masters $other]
          }
        }
      } else {
        incr reverted
        utl::info FLW 1186 "$name back to $old for hold, setup repaired: hold [format %.1f [expr {$hold * 1e12}]] to\
          [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, setup\
          [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps."
      }
    }
    if {!$reverted} {
      break
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # the swaps by the database's own instance names, which keep the escapes that the timer's names drop
  set out [open $swap_file w]
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
      puts $out "$name [dict get $before $name] $master"
      incr swaps
    }
  }
  close $out
  utl::info FLW 1152 "$swaps launch flop swaps written to 7_eco_flop_swaps.txt."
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
      utl::error FLW 1153 "Unreadable swap line: $line"
    }
    lassign $fields name old new
    set inst [$block findInst $name]
    set master [$db findMaster $new]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 1154 "Swap $line does not fit the routed database."
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 1155 "swapMaster failed on $name."
    }
    incr swaps
  }
  close $in
  utl::info FLW 1156 "$swaps launch flop swaps applied."
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

  # the block's own constraints, as the choose step reads them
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
  utl::error FLW 1157 "ECO_FLOPS_STEP is '$step'; it must be choose or apply."
}
