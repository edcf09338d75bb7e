# hold repair on global-route parasitics
# Run 10 repaired hold once, with no margin, on placement parasitics and missed by up to 17 ps after routing. Here
# each round repairs with a margin, then legalizes and routes the new buffers. On run 10's database one round took
# hold from -12.3 to +10.0 ps before legalization and to -4.3 ps after it, so a second round follows.
#
# Setup and slew are not repaired here. On the same database a repair_design with a 20% slew margin inserted 5,744
# buffers, many of them in the decode loops, and took setup from -46 to -381 ps.
set hold_margin 10
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

source $::env(FLOW_SCRIPTS)/design_rules.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Port registers on global-route parasitics. On one tree, from its placement estimate to global routing, the pass_in
# registers moved about 4.5 ps earlier and the earliest pass_out registers 10 ps earlier, and after routing no swap can
# make an early register later (flow/eco_clock_vt.tcl can only speed up a late one). So each port register more than
# 12 ps before the mean at SS here gets a delay buffer, at most eight registers to one, and the changed nets are
# routed before the hold repair. Late registers are left to the swaps after routing. The second pass names its cells
# apart from the tree's.
set port_pass 1
set port_parasitics global_routing
set port_rounds 1
set port_move_late 0
set early_limit 12.0
set port_report 0
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/port_clocks.tcl
source $::env(FLOW_SCRIPTS)/join_regions.tcl
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port.rpt
utl::info FLW 933 "Placement violations after the port delay buffers [check_placement -verbose]."
report_port_offsets global_routing

foreach round {1 2} {
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose
  set_dont_use $delay_cells

  global_route -start_incremental
  source $::env(FLOW_SCRIPTS)/join_regions.tcl
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_$round.rpt
  utl::info FLW 970 "Placement violations after hold round $round [check_placement -verbose]."

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_check_types -max_slew -max_capacitance -violators
