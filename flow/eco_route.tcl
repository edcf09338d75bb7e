# Detailed routing of the repaired database (flow/eco_repair.tcl) from the guides that it kept, with the arguments
# of the flow's own detailed routing, then the antenna check and fill.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/7_eco_placed.odb
set_thread_count $::env(NUM_CORES)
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
