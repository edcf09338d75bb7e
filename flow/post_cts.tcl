source $::env(FLOW_SCRIPTS)/sram_clocks.tcl

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The test enables of the clock gates and the enables from late leaves into them lose the depth of the gated
# subtree, which sizing cannot recover, and an unbounded repair cycles on them without end.
estimate_parasitics -placement
repair_timing_helper -max_iterations 400

source $::env(FLOW_SCRIPTS)/join_regions.tcl
detailed_placement
global_connect
utl::info FLW 915 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
