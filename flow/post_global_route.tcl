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
