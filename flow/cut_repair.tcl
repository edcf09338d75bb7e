# The V1 cut repair of flow/cut_spacing.tcl as a stage on a routed database: CUT_DB is read and, where close pairs
# were routed again, written back. Run after each ECO's detailed routing and fill, in both revisions; where the
# router stops on a pin without an access point (DRT-1231), make runs it again with ECO_ROUTE_LOGS naming the logs.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CUT_DB)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_SCRIPTS)/cut_spacing.tcl
if {[cut_spacing::repair [list -output_drc $::env(REPORTS_DIR)/7_cut_repair_drc.rpt -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 5]]} {
  orfs_write_db $::env(CUT_DB)
} else {
  utl::info FLW 1176 "$::env(CUT_DB) has no router V1 cut to repair and stands as it is."
}
