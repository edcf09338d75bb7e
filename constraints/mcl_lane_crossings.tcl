proc pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return $names
}

proc registers_of_pins {pins} {
  return [get_cells -of_objects $pins]
}

# registers of one clock that take data from the other clock's registers
proc crossing_captures {launch_clock capture_clock} {
  set launch_outputs [all_registers -clock $launch_clock -output_pins]
  set reached [pin_names [get_fanout -from $launch_outputs -endpoints_only -flat]]
  set captures {}
  foreach pin [all_registers -clock $capture_clock -data_pins] {
    if {[get_full_name $pin] in $reached} {
      lappend captures $pin
    }
  }
  return [registers_of_pins $captures]
}

# registers of one clock that feed the other clock's registers
proc crossing_launches {launch_clock capture_clock} {
  set capture_inputs [all_registers -clock $capture_clock -data_pins]
  set reached [pin_names [get_fanin -to $capture_inputs -startpoints_only -flat]]
  set launches {}
  foreach pin [all_registers -clock $launch_clock -clock_pins] {
    if {[get_full_name $pin] in $reached} {
      lappend launches $pin
    }
  }
  return [registers_of_pins $launches]
}

# The request level crosses through a two-flop synchronizer, and address, direction and write data are
# held in reg_clk registers until the synchronized request qualifies them, so only their skew is bounded.
set request_launches [all_registers -clock reg_clk]
set request_captures [crossing_captures reg_clk clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_launches -to $request_captures
# the same crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from $request_launches -to $request_captures

# The acknowledge level crosses through a two-flop synchronizer, and the read data are held stable in core
# registers before the acknowledge is raised, so only their skew is bounded.
set acknowledge_launches [crossing_launches clk reg_clk]
set acknowledge_captures [all_registers -clock reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_launches -to $acknowledge_captures
# the same crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from $acknowledge_launches -to $acknowledge_captures

set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# The resets are asserted asynchronously and released through their own synchronizers, so only the
# assertion delay to the synchronizer flops is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# asynchronous reset assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
