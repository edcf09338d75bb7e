source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(PLACED_DB)] 2_floorplan.sdc
estimate_parasitics -placement

set reports $::env(TIMING_REPORTS)
file mkdir $reports

# summary at each corner
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary "corner $corner\
    setup_wns [sta::worst_slack -corner $corner -max] setup_tns [sta::total_negative_slack -corner $corner -max]\
    hold_wns [sta::worst_slack -corner $corner -min] hold_tns [sta::total_negative_slack -corner $corner -min]"
}
close $summary

set fields {-fields {fanout cap slew} -digits 1}
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format full {*}$fields \
  > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -format full {*}$fields \
  > $reports/hold_fast.txt
report_checks -path_delay max -corner slow -from [all_inputs] -group_path_count 40 -endpoint_path_count 1 \
  -format full {*}$fields > $reports/setup_inputs.txt
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 40 -endpoint_path_count 1 \
  -format full {*}$fields > $reports/setup_outputs.txt
