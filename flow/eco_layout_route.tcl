# Detailed routing of the ECO's repaired database (flow/eco_layout.tcl) from the guides that it kept, then the
# antenna check, fill and the extracted slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_patched.odb 7_eco_base.sdc

set_thread_count $::env(NUM_CORES)
# With ECO_ROUTE_ALL set, every signal and clock net loses its wires and is routed again from its guide, as the timing
# ECO routes (flow/eco_route.tcl): routing only the changed nets can stop on a pin without an access point (DRT-1231).
if {[env_var_equals ECO_ROUTE_ALL 1]} {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  utl::info FLW 993 "$unwired nets lose their wires and are routed again from their guides."
}
source $::env(FLOW_SCRIPTS)/unwire_blocked_pins.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 992 "Nets are left unrouted after the ECO."
}
# The platform has no antenna diode, so violations are reported and not repaired.
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# fill
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 991 "Placement violations after fill: [check_placement -verbose]."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing
# Extraction drops the router's patches from the database in memory, so it follows the write. The parasitics are
# read once for each corner, since a session of two corners left as extracted reads false slack.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_layout.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_layout.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
