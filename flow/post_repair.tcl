source $::env(FLOW_SCRIPTS)/join_regions.tcl
global_connect
