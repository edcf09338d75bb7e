include $(dir $(DESIGN_CONFIG))config.mk

# clock wires estimated at the leaves' layers from the clock tree on
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics_clock.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R

# The port budgets count from the mean arrival of the built tree, so the stock repair inside the tree step,
# which still sees the ideal-clock constraints, is skipped and post_cts.tcl repairs after reading them again.
export SKIP_CTS_REPAIR_TIMING = 1

# With a hold margin of 10 ps the repair stopped at the buffer limit (RSZ-0060) after 15,422 buffers.
export HOLD_SLACK_MARGIN = 0

# routing
# The stock repair at global routing, which has no iteration bound, is skipped. flow/post_global_route.tcl repairs
# hold there with a margin instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# typical view for the clock report
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
