# Clock-pin slew and setup misses that routing leaves after the repair are mended by threshold-voltage swaps, which
# keep every pin and wire. Swaps made in a session with an incremental global route open leave the nets of the
# swapped cells without wires in the database that it writes (39 nets in run 12), so this session only chooses the
# swaps, from the repair's extraction, and flow/eco_polish_apply.tcl applies them to a fresh copy of the repaired database.
# The block's own constraints are read alone, without the flow's extra lookahead uncertainty that load_design
# would bring with the flow's SDC.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco_repaired.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_repaired.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a swap passes through the global router's callbacks, which need an incremental route started
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# clock drivers chosen at TT by flow/eco_clock_vt.tcl
set in [open $::env(RESULTS_DIR)/7_eco_clock_swaps.txt]
while {[gets $in line] >= 0} {
  lassign $line cell master
  replace_cell [get_cells $cell] $master
  utl::info FLW 1121 "$cell swapped to $master."
}
close $in
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_dont_touch [all_registers -cells]
repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The paths still failing run through SLVT gates already, so their launch flops go to SLVT, which shortens clock to
# output. repair_timing leaves flops alone, since every scan flop is in DONT_USE_CELLS. A flop whose swap takes the
# worst hold below its figure before the swap, or below 5 ps, is swapped back, to keep the hold repair's margin.
unset_dont_touch [all_registers -cells]
set launches {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  lappend launches [get_cells -of_objects [get_property $path startpoint]]
}
foreach flop [lsort -unique $launches] {
  set master [get_property $flop ref_name]
  if {![regexp {^(SDFH.*)_R$} $master -> stem]} {
    continue
  }
  set hold [sta::worst_slack_cmd min]
  replace_cell $flop ${stem}_SL
  if {[sta::worst_slack_cmd min] < min($hold, 5e-12)} {
    replace_cell $flop $master
    utl::info FLW 1130 "[get_full_name $flop] kept at $master, for hold."
  } else {
    utl::info FLW 1131 "[get_full_name $flop] swapped to ${stem}_SL."
  }
}
# Clock gates whose enable check still fails or keeps less than 5 ps at SS go to SLVT, which shortens the latch's
# setup. The scan enable reaches the reg_clk gates' SE pins across the 1 ns between the nearest edges of the two
# clocks, where an RVT ICGx8DC asks 111 ps of setup at SS: build B of run record 16 kept +3.0 ps there in the base
# and -0.6 ps in the ECO revision, whose tree moved the port's clk-referred arrival 3.6 ps later; the SLVT gate took
# the ECO revision's path to +46.7 ps. A gate whose swap takes the worst hold below its figure before the swap, or
# below 5 ps, is swapped back. find_timing_paths reads slack in the SDC's unit, ps; sta::worst_slack_cmd
# answers in seconds.
set gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 5] {
  # an output port is no gate
  if {[catch {get_cells -of_objects [get_property $path endpoint]} gate] || [llength $gate] != 1} {
    continue
  }
  if {[regexp {^ICG.*_R$} [get_property $gate ref_name]]} {
    lappend gates $gate
  }
}
foreach gate [lsort -unique $gates] {
  set master [get_property $gate ref_name]
  regexp {^(ICG.*)_R$} $master -> stem
  set hold [sta::worst_slack_cmd min]
  replace_cell $gate ${stem}_SL
  if {[sta::worst_slack_cmd min] < min($hold, 5e-12)} {
    replace_cell $gate $master
    utl::info FLW 1177 "[get_full_name $gate] kept at $master, for hold."
  } else {
    utl::info FLW 1178 "[get_full_name $gate] swapped to ${stem}_SL."
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set out [open $::env(RESULTS_DIR)/7_eco_polish_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 1122 "The polish added $name."
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before $name]} {
    puts $out "$name [dict get $before $name] $master"
    incr swaps
  }
}
close $out
utl::info FLW 1120 "$swaps threshold-voltage swaps written to 7_eco_polish_swaps.txt."
