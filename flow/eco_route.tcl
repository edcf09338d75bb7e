# Detailed routing of the repaired database (flow/eco_repair.tcl) from the guides that it kept, with the arguments
# of the flow's own detailed routing, then the antenna check and fill.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/7_eco_placed.odb
set_thread_count $::env(NUM_CORES)
# With ECO_ROUTE_ALL set, every signal and clock net loses its wires and is routed again from its guide: routing only
# the changed nets can stop on a pin without an access point (DRT-1231).
if {[env_var_equals ECO_ROUTE_ALL 1]} {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  utl::info FLW 1118 "$unwired nets lose their wires and are routed again from their guides."
}
source $::env(FLOW_SCRIPTS)/unwire_blocked_pins.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 1115 "Nets are left unrouted after the repair."
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 1116 "Placement violations after fill: [check_placement -verbose]."
orfs_write_db $::env(RESULTS_DIR)/7_eco_repair.odb
