source $::env(FLOW_SCRIPTS)/sram_clocks.tcl

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/port_clocks.tcl

# Only hold is repaired here. The setup misses after the tree are the test enables of the clock gates and the
# enables from late leaves into them, which lose the depth of the gated subtree. Sizing cannot recover that,
# and a setup repair here cycled on them without gain.
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 30

source $::env(FLOW_SCRIPTS)/join_regions.tcl
detailed_placement
global_connect
utl::info FLW 915 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
