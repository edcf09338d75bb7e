# Early port registers, on the routed extraction at SS. The flow's check holds every port register within 25 ps of the
# mean arrival of clk at SS, TT and FF, and no swap after routing makes a register later. The early ones sit on
# leaves with fewer buffers than the mean, so they are earliest at SS: in a clean build the earliest port register
# went from -14.6 ps on the tree's estimate to -27.9 ps routed at SS (pass_in), and in the next, judged at TT against
# 18 ps, pass_in registers read -20.3 ps at TT and -28.1 ps at SS. So each port register more than 16 ps before the
# mean here goes behind a delay buffer on its clock net, an SLVT BUFx3 for at most eight registers (about 20.5 ps at
# SS on estimated wires), placed at their centre. flow/eco_repair.tcl applies the list with the clock splits of
# flow/eco_clock.tcl, repairs hold after it and routes the changed nets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco_swapped.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/7_eco_swapped.spef
source $::env(FLOW_SCRIPTS)/location_groups.tcl
source $::env(FLOW_SCRIPTS)/port_registers.tcl

set early_limit 16.0
set delay_master BUFx3_ASAP7_75t_SL
set block [ord::get_db_block]
proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set all_arrivals [lmap pin [clk_register_pins [all_registers -clock clk -cells]] {mid_arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set early_ports [dict create]
set port_offsets {}
foreach pin [port_register_pins] {
  set offset [expr {[mid_arrival $pin] - $mean}]
  lappend port_offsets $offset
  if {$offset < -$early_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend early_ports [[$iterm getNet] getName] $iterm
  }
}
if {![llength $port_offsets]} {
  utl::error FLW 1167 "No port register found."
}
set port_offsets [lsort -real $port_offsets]
utl::info FLW 1164 [format "Port registers from %+.1f to %+.1f ps about the mean clk arrival (%.1f ps) at SS, routed." \
  [lindex $port_offsets 0] [lindex $port_offsets end] $mean]

# one line a buffer, in the format of the clock splits: name, master, the net's driver, the net, the new net,
# location, moved pins, inputs
set port_delays {}
dict for {net_name iterms} $early_ports {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1168 "Clock net $net_name of early port registers has no driver."
  }
  for {set first 0} {$first < [llength $iterms]} {incr first 8} {
    set group [lrange $iterms $first [expr {$first + 7}]]
    set located [lmap iterm $group {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]
    lassign [group_centre $located] x y
    set index [llength $port_delays]
    set pins [lmap iterm $group {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend port_delays [list port_delay_eco$index $delay_master [[$driver getInst] getName] $net_name \
      port_delay_eco_net$index $x $y $pins [list A $net_name]]
    utl::info FLW 1165 "[llength $group] early port registers on $net_name go behind port_delay_eco$index."
  }
}
set out [open $::env(RESULTS_DIR)/7_eco_port_delays.txt w]
foreach line $port_delays {
  puts $out $line
}
close $out
utl::info FLW 1166 "[llength $port_delays] delay buffers for [llength [concat {*}[dict values $early_ports]]] early\
  port registers written to 7_eco_port_delays.txt."
