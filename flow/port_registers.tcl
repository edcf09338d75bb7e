# The port registers of the clk interfaces, whose clock arrivals the port budgets count from the mean of all clk
# registers (flow/port_clocks.tcl balances them after the tree, flow/eco_clock_vt.tcl after routing).
set ::port_interfaces {
  {host_wr_valid host_wr_tag[*] host_wr_data[*]} input
  {host_wr_ready} output
  {host_rd_ready} input
  {host_rd_valid host_rd_tag[*] host_rd_data[*] host_rd_error} output
  {mem_wr_ready} input
  {mem_wr_valid mem_wr_tag[*] mem_wr_header[*] mem_wr_data[*]} output
  {mem_rd_valid mem_rd_tag[*] mem_rd_header[*] mem_rd_data[*]} input
  {mem_rd_ready} output
  {pass_in[*]} input
  {pass_out[*]} output
}

proc clk_register_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
      if {[llength $pin] == 1 && [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc port_register_pins {} {
  set port_pins {}
  foreach {patterns direction} $::port_interfaces {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set cells [get_fanout -from $ports -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $ports -startpoints_only -flat -only_cells]
    }
    lappend port_pins {*}[clk_register_pins $cells]
  }
  return [lsort -unique $port_pins]
}
