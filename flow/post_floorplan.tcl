source $::env(FLOORPLAN_OUT)/floorplan.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Rebuilt flops drop out of the exceptions that named them, so the constraints are read afresh.
sta::clear_sta
read_sdc $::env(FLOW_SDC)

source $::env(FLOW_SCRIPTS)/bands.tcl
source $::env(FLOW_SCRIPTS)/decode_regions.tcl
