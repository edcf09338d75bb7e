set clk_period 1000
set reg_clk_period 10000

source constraints/mcl_lane_clocks.tcl

set host_budget 450
set memory_budget 400
set pass_budget 550
set register_budget 4000
set scan_budget [expr {0.4 * $clk_period}]
# The register chain's pins are timed on clk in this mode, as scan_en is, because scan_en also reaches
# scan_out[15] through its output gate. On reg_clk that path would be held to the 1 ns between the two
# clocks' edges. The chain shifts on reg_clk only in the shift mode.
set register_scan_reference clk
set register_scan_budget [expr {0.4 * $clk_period}]
source constraints/mcl_lane_ports.tcl

set crossing_bound 1000
source constraints/mcl_lane_crossings.tcl
