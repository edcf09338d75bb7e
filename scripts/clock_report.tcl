source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
source $::env(LAYER_PARASITICS_FILE)

# The extraction is read before the constraints, as sign-off's timing reads it. The input and output budgets count
# from a register that at_mean_arrival picks as nearest the mean clock arrival while the constraints are read; read
# before the parasitics, it picks that register on unannotated delays. On the clean build of run record 17 this check
# then read -2.1 ps of setup at SS (host_wr_valid to u_sampler.line_index[4]) and -0.7 ps of hold at FF (mem_wr_ready
# to u_encoder.line_compressed), where the same database read in sign-off's order gives +7.9 and +4.8 ps on those
# paths and +4.9 and +2.8 ps at worst. Estimated wires need the clocks of the constraints, so they come after them.
set ::clock_tree_built 1
set extracted [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(CLOCK_SPEF)
}
read_sdc $::env(FLOW_SDC)
if {!$extracted} {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
# Port registers within 30 ps of the mean arrival; the flow's own check after its last stage holds them to 25 ps
# (CLOCK_PORT_LIMIT), so that a build that routes differently stays inside 30.
set limit 30.0
if {[info exists ::env(CLOCK_PORT_LIMIT)] && $::env(CLOCK_PORT_LIMIT) ne ""} {
  set limit $::env(CLOCK_PORT_LIMIT)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Each register's arrival is taken midway between its early and late clock edge, as the port budgets are.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  return [concat {*}$pins]
}

# insertion delay and skew
foreach clock {clk reg_clk} {
  set arrivals {}
  foreach pin [register_clock_pins [all_registers -clock $clock -cells]] {
    lappend arrivals [arrival $pin]
  }
  if {![llength $arrivals]} {
    fail "$clock reaches no register"
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  puts [format "%-6s %-8s registers %6d  insertion %6.1f to %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
    $corner $clock [llength $arrivals] $first $last $mean($clock) [expr {$last - $first}]]
  set spread($clock) [list [expr {$first - $mean($clock)}] [expr {$last - $mean($clock)}]]
}

# Every register within CLOCK_REGISTER_LIMIT of its clock's mean arrival: sign-off holds all clk registers to 50 ps of
# it, and the flow's check to 45, so that a build that misses stops before sign-off.
if {[info exists ::env(CLOCK_REGISTER_LIMIT)] && $::env(CLOCK_REGISTER_LIMIT) ne ""} {
  foreach clock [array names spread] {
    lassign $spread($clock) early late
    set worst [expr {max(-$early, $late)}]
    puts [format "%-6s %-8s registers from mean %+6.1f to %+6.1f ps  %s" $corner $clock $early $late \
      [expr {$worst > $::env(CLOCK_REGISTER_LIMIT) ? "FAIL" : "pass"}]]
    if {$worst > $::env(CLOCK_REGISTER_LIMIT)} {
      fail "a $clock register is [format %.1f $worst] ps from the mean arrival at $corner"
    }
  }
}

# port registers of each interface against the mean arrival of their clock
set interfaces {
  host_wr_in   clk     input  {host_wr_valid host_wr_tag[*] host_wr_data[*]}
  host_wr_out  clk     output {host_wr_ready}
  host_rd_in   clk     input  {host_rd_ready}
  host_rd_out  clk     output {host_rd_valid host_rd_tag[*] host_rd_data[*] host_rd_error}
  mem_wr_in    clk     input  {mem_wr_ready}
  mem_wr_out   clk     output {mem_wr_valid mem_wr_tag[*] mem_wr_header[*] mem_wr_data[*]}
  mem_rd_in    clk     input  {mem_rd_valid mem_rd_tag[*] mem_rd_header[*] mem_rd_data[*]}
  mem_rd_out   clk     output {mem_rd_ready}
  pass_in      clk     input  {pass_in[*]}
  pass_out     clk     output {pass_out[*]}
  reg_in       reg_clk input  {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_out      reg_clk output {reg_ack reg_rdata[*]}
}
foreach {name clock direction patterns} $interfaces {
  if {![info exists mean($clock)]} {
    continue
  }
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set cells [get_fanout -from $ports -endpoints_only -flat -only_cells]
  } else {
    set cells [get_fanin -to $ports -startpoints_only -flat -only_cells]
  }
  set offsets {}
  foreach pin [register_clock_pins $cells] {
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend clocks [get_name $pin_clock]
    }
    if {$clock in $clocks} {
      lappend offsets [expr {[arrival $pin] - $mean($clock)}]
    }
  }
  if {![llength $offsets]} {
    fail "$name reaches no $clock register"
    continue
  }
  set sorted [lsort -real $offsets]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set worst [expr {max(abs($first), abs($last))}]
  set verdict [expr {$worst > $limit ? "FAIL" : "pass"}]
  puts [format "%-6s %-12s registers %5d  from mean %+6.1f to %+6.1f ps  spread %5.1f ps  %s" \
    $corner $name [llength $offsets] $first $last [expr {$last - $first}] $verdict]
  if {$worst > $limit} {
    fail "$name has a register [format %.1f $worst] ps from the mean arrival of $clock at $corner"
  }
}

# Clock-pin slew at TT (CLOCK_SLEW_LIMIT): the clock pins of registers, clock gates and SRAMs on clock nets. The
# tree's own buffer inputs are not clock pins.
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne "" && $corner eq "typical"} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
  set count 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ICG|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr count
      if {$slew > $slew_limit} {
        incr over
        puts [format "clock pin over %.0f ps: %s %.1f ps" $slew_limit [get_full_name $pin] $slew]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "%-6s clock pins %6d  worst slew %5.1f ps at %s  over %.0f ps: %d  %s" $corner $count $worst \
    $worst_pin $slew_limit $over [expr {$over ? "FAIL" : "pass"}]]
  if {$count == 0} {
    fail "no clock pin of a register, clock gate or SRAM found"
  } elseif {$over} {
    fail "$over clock pins over $slew_limit ps at TT, the worst [format %.1f $worst] ps at $worst_pin"
  }
}

# Setup at the slow corner and hold at the fast one on the flow's extraction (CLOCK_TIMING=1): a negative slack
# here is a known miss, and the flow stops on it rather than hand the database to sign-off.
if {[info exists ::env(CLOCK_TIMING)] && $::env(CLOCK_TIMING) eq "1"} {
  set checks [dict create slow {max setup} fast {min hold}]
  if {[dict exists $checks $corner]} {
    lassign [dict get $checks $corner] delay kind
    set slack [sta::worst_slack_cmd $delay]
    # the timer's own unit is the second
    set slack_ps [expr {$slack * 1e12}]
    puts [format "%-6s worst %s slack %+6.1f ps  %s" $corner $kind $slack_ps [expr {$slack_ps < 0 ? "FAIL" : "pass"}]]
    if {$slack_ps < 0} {
      fail "$kind slack [format %+.1f $slack_ps] ps at $corner on the flow's extraction"
    }
  }
}

if {$failures} {
  utl::error FLW 920 "Clock report at $corner: $failures failures."
}
puts "clock report at $corner passed"
