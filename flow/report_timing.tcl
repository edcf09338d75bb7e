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

# worst path of each interface
set ports [open $reports/setup_ports.txt w]
close $ports
foreach pattern {host_wr_* host_rd_* mem_wr_* mem_rd_* pass_in* pass_out* reg_* scan_*} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    report_checks -path_delay max -corner slow -from $inputs -format full {*}$fields >> $reports/setup_ports.txt
  }
  if {[llength $outputs]} {
    report_checks -path_delay max -corner slow -to $outputs -format full {*}$fields >> $reports/setup_ports.txt
  }
}

# decode loop: each way's offset registers through both selections and back
set loop_registers [get_cells -quiet {*.u_loop.offset*}]
if {[llength $loop_registers]} {
  report_checks -path_delay max -corner slow -from $loop_registers -to $loop_registers -group_path_count 8 \
    -endpoint_path_count 1 -format full {*}$fields > $reports/setup_loop.txt
}
