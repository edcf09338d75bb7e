source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set limit 30.0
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

if {$failures} {
  utl::error FLW 920 "Clock report at $corner: $failures failures."
}
puts "clock report at $corner passed"
