# Sign-off holds clock-pin slew to 60 ps at TT. Run 11 had 121 pins over, on lookahead clock-gate copies whose
# registers lie in two clusters up to 40 um apart, and on tree leaves that also drive SRAM clock pins 50 um away.
# This session reads the routed parasitics at TT and splits each such net by location, giving each new part a copy
# of the driver fed from the same inputs. The splits are tried in memory on estimated wires and written to a list
# that flow/eco_repair.tcl applies, so the database itself is not written here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco_swapped.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/7_eco_swapped.spef
source $::env(FLOW_SCRIPTS)/location_groups.tcl

# 8 ps below the limit, for the error of the estimated wires of a split net
set slew_limit 52.0
# A tree leaf that takes a clock gate's copy is held lower. In run 13 the four leaves that took copies read 41.7 to
# 53.0 ps on estimated wires with the trunk's M5 resistance and 58.7 to 71.7 ps routed, 1.27 to 1.43 times as much.
# With the leaves' resistance of flow/parasitics_clock.tcl their final wires read from 5.3 ps under to 3.3 ps over
# the routed figures of 50 to 61 ps, so 45 ps estimated keeps a receiving leaf's routed pins under the flow's 55 ps.
set leaf_limit 45.0
set ::leaf_nets [dict create]
set block [ord::get_db_block]

# clock pins of registers, clock gates and SRAMs; the inputs of the tree's own buffers are not held to the limit
proc worst_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc sink_list {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# the net at the top of a chain of clock buffers
proc tree_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A leaf is a buffer-driven clock net that feeds no further buffer, so that leaves share one depth of the tree.
proc is_leaf {net} {
  set driver [driver_iterm $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# the leaf of the same tree whose driver is nearest to x y, among the leaves before any split
set ::leaves {}
proc nearest_leaf {net x y} {
  if {![llength $::leaves]} {
    foreach candidate [[ord::get_db_block] getNets] {
      if {[is_leaf $candidate] && ![string match *_eco* [$candidate getName]]} {
        set driver [driver_iterm $candidate]
        lappend ::leaves [list $candidate [tree_root $candidate] {*}[[$driver getInst] getLocation]]
      }
    }
  }
  set root [tree_root $net]
  set best $net
  set best_distance inf
  foreach leaf $::leaves {
    lassign $leaf candidate candidate_root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$candidate_root eq $root && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Splits net in two by location. The first part keeps the driver and the net, the second gets a copy of the driver
# at its centre, on the same input nets.
proc split_net {net} {
  set block [ord::get_db_block]
  set gate [[driver_iterm $net] getInst]
  set sinks [sink_list $net]
  lassign [split_by_location $sinks [expr {([llength $sinks] + 1) / 2}]] keep move
  # the driver keeps the nearer half
  lassign [$gate getLocation] gate_x gate_y
  lassign [group_centre $keep] keep_x keep_y
  lassign [group_centre $move] move_x move_y
  if {abs($move_x - $gate_x) + abs($move_y - $gate_y) < abs($keep_x - $gate_x) + abs($keep_y - $gate_y)} {
    lassign [list $move $keep] keep move
  }
  set index [incr ::split_count]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_eco$index"]
  lassign [group_centre $move] x y
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  # In run 11's first trial a gate's copy hung on the gate's own leaf, 40 um away, and that wire put 44 ps and
  # 137 ps of slew ahead of it at FF. A copy of a clock gate takes its clock from the nearest leaf of the same tree.
  if {[dict exists $inputs CLK] && [string match ICG* [[$gate getMaster] getName]]} {
    set leaf [nearest_leaf [dict get $inputs CLK] $x $y]
    dict set inputs CLK $leaf
    dict set ::receivers $leaf 1
  }
  foreach {pin input} $inputs {
    [$clone findITerm $pin] connect $input
  }
  set part [odb::dbNet_create $block "[$net getName]_eco$index"]
  $part setSigType CLOCK
  if {[dict exists $::leaf_nets $net]} {
    dict set ::leaf_nets $part 1
  }
  [$clone findITerm [[[driver_iterm $net] getMTerm] getName]] connect $part
  foreach sink $move {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $part
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  set pins [lmap sink $move {
    set iterm [lindex $sink 0]
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  set input_names [lmap {pin input} $inputs {list $pin [$input getName]}]
  lappend ::splits [list [$clone getName] [[$clone getMaster] getName] [$gate getName] [$net getName] \
    [$part getName] $x $y $pins [concat {*}$input_names]]
  return $part
}

# clock nets with a sink over the limit, on routed parasitics
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getITermCount] < 3} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![regexp {^(ICG|BUF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set slew [worst_sink_slew $net]
  if {$slew > $slew_limit} {
    lappend candidates $net
    utl::info FLW 1100 [format "%s: %d sinks, %.1f ps at TT." [$net getName] [expr {[$net getITermCount] - 1}] $slew]
  }
}
utl::info FLW 1101 "[llength $candidates] clock nets with a sink over $slew_limit ps at TT."

# halve each until every part is within the limit on estimated wires
set ::split_count 0
set ::splits {}
set pending $candidates
for {set round 1} {$round <= 3 && [llength $pending]} {incr round} {
  set parts {}
  set ::receivers [dict create]
  foreach net $pending {
    if {[llength [sink_list $net]] < 2} {
      continue
    }
    lappend parts $net [split_net $net]
  }
  # A leaf that takes a clock gate's copy carries a new load. In run 13 four copies on clkbuf_leaf_225_clk took its
  # farthest pin to 71.7 ps at TT, routed, and it had not been checked, so each such leaf is judged with the parts.
  dict for {leaf unused} $::receivers {
    dict set ::leaf_nets $leaf 1
    if {$leaf ni $parts} {
      lappend parts $leaf
    }
  }
  estimate_parasitics -placement
  set pending {}
  foreach net $parts {
    set slew [worst_sink_slew $net]
    if {$slew > ([dict exists $::leaf_nets $net] ? $leaf_limit : $slew_limit)} {
      lappend pending $net
    }
    utl::info FLW 1102 [format "Round %d: %s with %d sinks, %.1f ps estimated." $round [$net getName] \
      [llength [sink_list $net]] $slew]
  }
}
if {[llength $pending]} {
  utl::warn FLW 1103 "[llength $pending] split nets still estimated over $slew_limit ps."
}

# one line a copy, in the order made: name, master, original, its net, new net, location, moved pins, inputs
set out [open $::env(RESULTS_DIR)/7_eco_clock_splits.txt w]
foreach split $::splits {
  puts $out $split
}
close $out
utl::info FLW 1104 "[llength $::splits] driver copies written to 7_eco_clock_splits.txt."
