source $::env(FLOW_SCRIPTS)/clone_clock_gates.tcl
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
global_connect
source $::env(FLOW_SCRIPTS)/join_regions.tcl
detailed_placement
utl::info FLW 941 "Placement violations after gate copies and the scan_en tree [check_placement -verbose]."

# The copies load the gates' enable nets, whose buffering is repaired again.
estimate_parasitics -placement
repair_design
source $::env(FLOW_SCRIPTS)/join_regions.tcl
detailed_placement

# The tree is built on the root nets alone. Each gate drives its registers directly, so the gates are the tree's
# sinks alongside the ungated registers, and no subtree is built below them.
# The builder's own clustering stands. A trial with -sink_clustering_max_diameter 30 left the clock gates' leaves as
# they were (299 clusters either way) and halved the ungated registers' leaves (64 clusters of about 23 registers
# against 133), which took the port-register balancing of flow/port_clocks.tcl from 195 registers moved up a stage
# to 1,257.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_R -clk_nets {clk reg_clk}"

# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the registers, so their
# clock pins leave the clock net here and join the register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 912 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."
