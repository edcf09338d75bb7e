# Applies the swaps that flow/eco_polish.tcl chose to the repaired database, writes the final
# database, DEF, netlist and parasitics (the database and DEF before extraction, which drops the router's patches).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_repaired.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/final_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
# swapMaster passes through the global router's callbacks, which need an incremental route started (see
# flow/eco_timing.tcl). Nothing is routed again.
global_route -start_incremental
set in [open $::env(RESULTS_DIR)/7_eco_polish_swaps.txt]
set swaps 0
while {[gets $in line] >= 0} {
  # split on spaces, not read as a Tcl list, which would drop the backslashes of escaped instance names
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 3} {
    utl::error FLW 1123 "Unreadable swap line: $line"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  set master [$db findMaster $new]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
    utl::error FLW 1124 "Swap $line does not fit the routed database."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 1128 "swapMaster failed on $name."
  }
  incr swaps
}
close $in
utl::info FLW 1129 "$swaps threshold-voltage swaps applied."
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
# No slack is printed here. Read in one session with the extraction loaded into both corners, a clean build printed
# -34.1 ps of setup where the check that follows, one corner a session, read +2.3 ps at SS. make check-clocks reads
# the written parasitics at SS, TT and FF, each in a session of its own, and stops the build on a negative slack.
