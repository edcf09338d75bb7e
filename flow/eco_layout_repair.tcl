# The new cells come from synthesis at their smallest size and without buffers, and they now lie on paths that the
# base flow buffered and repaired without them. Only the changed logic is repaired: the new cells, the cells whose
# inputs changed and the gates that they feed up to the next register or macro. Their input nets and the drivers
# of those nets may change for hold and size, and every other cell and net is held.

proc eco_is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && [$master findMTerm QN] eq "NULL"
    && [$master findMTerm GCLK] eq "NULL"}]
}

proc eco_is_delay_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

proc eco_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# eco_cone: the changed gates and those after them; eco_cone_nets: their outputs; eco_input_nets: the other nets
# that feed them; eco_endpoints: the register and macro pins that they reach or that changed, as names
proc eco_find_cone {} {
  global eco_new_insts eco_changed_pins eco_cone eco_cone_nets eco_input_nets eco_endpoints
  set block [ord::get_db_block]
  set eco_cone [dict create]
  set eco_cone_nets [dict create]
  set eco_input_nets [dict create]
  set eco_endpoints [dict create]

  set queue {}
  foreach inst $eco_new_insts {
    if {[eco_is_gate $inst]} {
      dict set eco_cone $inst 1
    }
    lappend queue {*}[eco_output_nets $inst]
  }
  foreach key [dict keys $eco_changed_pins] {
    lassign $key name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[eco_is_gate $inst]} {
      dict set eco_cone $inst 1
      lappend queue {*}[eco_output_nets $inst]
    } elseif {$pin ni {CLK SE}} {
      dict set eco_endpoints "$name/$pin" 1
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $eco_cone_nets $net]} {
      continue
    }
    dict set eco_cone_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_gate $inst]} {
        dict set eco_cone $inst 1
        lappend queue {*}[eco_output_nets $inst]
      } else {
        dict set eco_endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  dict for {inst unused} $eco_cone {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
          && ![dict exists $eco_cone_nets $net]} {
        dict set eco_input_nets $net 1
      }
    }
  }
  utl::info FLW 1030 "The changed logic has [dict size $eco_cone] gates, [dict size $eco_cone_nets] nets,\
    [dict size $eco_input_nets] input nets and [dict size $eco_endpoints] register and macro pins."
}

# Holds every cell and net outside the given ones, for the resizer. With free_loads set, registers, clock gates and
# macros with an input on one of the given nets stay free: the resizer stops with an error (RSZ-3006) rather than
# skip a buffer in front of a held pin, as on a long scan hop from a new flop to a held register's SI pin (193 um in
# run record 18). None of them can be resized, since every scan flop and clock gate is a dont-use cell and a macro has
# no other size; their other nets stay held. With free_loads at 2, every cell with an input on one of the given nets
# stays free, gates too, for the hold repair, which only puts buffers in front of loads and stops the same way
# (RSZ-3009) at a driver whose violating loads are all held (run record 19, at the output of the base's register
# u_rebuild.install_index[2]).
proc eco_hold_except {cells nets {free_loads 0}} {
  global eco_held
  set eco_held {}
  set block [ord::get_db_block]
  set free [dict create]
  if {$free_loads} {
    dict for {net unused} $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ($free_loads > 1 || ![eco_is_gate [$iterm getInst]])} {
          dict set free [$iterm getInst] 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $cells $inst] && ![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend eco_held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $nets $net] && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend eco_held $net
    }
  }
}

proc eco_release {} {
  global eco_held
  foreach object $eco_held {
    $object setDoNotTouch 0
  }
  set eco_held {}
}

proc eco_split_pin {name} {
  set slash [string last / $name]
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

proc eco_find_iterm {name} {
  lassign [eco_split_pin $name] inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [eco_db_name $inst_name]]
  }
  return [$inst findITerm $pin]
}

# The base flow put its hold buffers for a register or macro pin in front of the pin, where every path to it passes
# them, and the patch joins late paths to some of these pins. At every changed pin they are taken out here, and
# once the changed logic is timed they go back where its short paths need them. Returns {pin buffers} pairs.
proc eco_take_hold_buffers {} {
  global eco_endpoints
  set taken [dict create]
  foreach name [dict keys $eco_endpoints] {
    set iterm [eco_find_iterm $name]
    set chain {}
    while {1} {
      set net [$iterm getNet]
      set driver [eco_driver_iterm $net]
      if {$driver eq "NULL" || [$net getITermCount] != 2 || ![eco_is_buffer [$driver getInst]]} {
        break
      }
      set buffer [$driver getInst]
      if {[eco_is_delay_cell $buffer]} {
        lappend chain $buffer
      }
      set iterm [$buffer findITerm A]
    }
    foreach buffer $chain {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $input
        }
      }
      eco_touch $input
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      dict unset ::eco_touched $output
      odb::dbNet_destroy $output
      dict lappend taken $name $buffer
    }
  }
  utl::info FLW 1031 "[llength [concat {*}[dict values $taken]]] hold buffers taken from [dict size $taken] changed pins."
  return $taken
}

# Puts a taken hold buffer in front of the input pin nearest the endpoint on its worst hold path that keeps the setup
# margin with the buffer in place: the endpoint itself where its late path allows, else the first pin off the shared
# late path. A buffer that goes back in front of its own pin keeps its place.
proc eco_give_hold_buffer {endpoint buffer setup_margin} {
  set block [ord::get_db_block]
  set path [lindex [find_timing_paths -path_delay min -to [sta::find_pin $endpoint] -group_path_count 1] 0]
  set pins [lreverse [lmap point [get_property $path points] {get_property $point pin}]]
  foreach pin $pins {
    if {[sta::pin_direction $pin] ne "input" || [get_property $pin slack_max] < $setup_margin} {
      continue
    }
    set iterm [eco_find_iterm [get_full_name $pin]]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set output [eco_new_net]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {$pin ne [lindex $pins 0]} {
      $buffer setLocation {*}[$inst getLocation]
    }
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net [$output getName]]
    if {[get_property [sta::find_pin "[$buffer getName]/Y"] slack_max] >= $setup_margin} {
      eco_touch $net
      eco_touch $output
      if {$pin eq [lindex $pins 0]} {
        utl::info FLW 1032 "[$buffer getName] goes back in front of $endpoint."
      } else {
        utl::info FLW 1032 "[$buffer getName] moves in front of [get_full_name $pin] for $endpoint."
      }
      return 1
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    $iterm disconnect
    $iterm connect $net
    odb::dbNet_destroy $output
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  return 0
}

# The base's buffers between a new cell and the pins it drives, except delay cells and the last buffer in front of
# a register or macro pin, which carries that pin's hold. Returns the buffers and the pins they drive.
proc eco_buffer_tree {net} {
  set buffers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [llength [[$output getNet] getBTerms]] == 0} {
      set end 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![eco_is_gate [$load getInst]]} {
          set end 1
        }
      }
      if {!$end} {
        lassign [eco_buffer_tree [$output getNet]] below_buffers below_leaves
        lappend buffers $inst {*}$below_buffers
        lappend leaves {*}$below_leaves
        continue
      }
    }
    lappend leaves $iterm
  }
  return [list $buffers $leaves]
}

# Replaces a fan-out tree below a new cell by a two-level tree from the new cell's place: a strong buffer beside
# the driver and one buffer for each group of up to max_fanout loads, grouped by location. The base's tree was
# built for the base driver's place and arrival, and the repair's slew buffering strings buffers along the route.
proc eco_rebuild_tree {net max_fanout leaf_master root_master} {
  global eco_removed eco_tree_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [eco_buffer_tree $net] buffers loads
  set count [llength $loads]
  if {$count <= $max_fanout} {
    return {}
  }
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[$output getITermCount] == 0} {
      dict unset ::eco_touched $output
      odb::dbNet_destroy $output
    }
    incr eco_removed
  }

  # groups by k-means from far-apart seeds, with a little room above max_fanout for lopsided groups
  set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
  set group_count [expr {($count + $max_fanout - 1) / $max_fanout}]
  set centers [list [lindex $points 0]]
  while {[llength $centers] < $group_count} {
    set farthest -1
    foreach point $points {
      set nearest [eco_nearest $point $centers]
      if {[lindex $nearest 1] > $farthest} {
        set farthest [lindex $nearest 1]
        set seed $point
      }
    }
    lappend centers $seed
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $group_count {}]
    foreach point $points index [lsearch -all $points *] {
      set order [lsort -real -index 1 [lmap center $centers k [lsearch -all $centers *] {
        list $k [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
      }]]
      foreach choice $order {
        set k [lindex $choice 0]
        if {[llength [lindex $groups $k]] < $max_fanout + 2} {
          lset groups $k [concat [lindex $groups $k] $index]
          break
        }
      }
    }
    foreach group $groups k [lsearch -all $groups *] {
      if {[llength $group] > 0} {
        set x 0
        set y 0
        foreach index $group {
          incr x [lindex $points $index 0]
          incr y [lindex $points $index 1]
        }
        lset centers $k [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      }
    }
  }

  set root [odb::dbInst_create $block [$db findMaster $root_master] eco_tree_[incr eco_tree_count]]
  set root_net [eco_new_net]
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  $root setLocation {*}[[[eco_driver_iterm $net] getInst] getLocation]
  $root setPlacementStatus PLACED
  set created [list $root]
  foreach group $groups center $centers {
    if {[llength $group] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] eco_tree_[incr eco_tree_count]]
    set leaf_net [eco_new_net]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    foreach index $group {
      [lindex $loads $index] connect $leaf_net
    }
    lappend created $buffer
  }
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  utl::info FLW 1033 "[$net getName]: [llength $buffers] tree buffers replaced by [llength $created] for $count loads."
  return $created
}

# A base net that feeds more than max_loads new pins gets a buffer in front of them, so that its base loads see one
# pin more instead of all of them: twelve new pins on one enable of the rebuild logic cost its registers 40 ps.
proc eco_isolate_new_loads {max_loads master} {
  global eco_input_nets eco_changed_pins eco_tree_count
  set block [ord::get_db_block]
  set buffers {}
  dict for {net unused} $eco_input_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && [dict exists $eco_changed_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_loads} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tree_[incr eco_tree_count]]
    set output [eco_new_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    dict set eco_changed_pins [list [$buffer getName] A] 1
    eco_touch $net
    eco_touch $output
    lappend buffers $buffer
    utl::info FLW 1036 "[$buffer getName] drives the [llength $loads] new loads of [$net getName]."
  }
  return $buffers
}

# A register cannot grow to drive the new loads that the patch put on its output, so where its base loads are under
# the setup margin once the patch is timed, the new loads get a buffer beside the register. The base loads then see
# one pin more.
proc eco_isolate_register_loads {setup_margin master} {
  global eco_input_nets eco_changed_pins eco_tree_count
  set block [ord::get_db_block]
  set buffers {}
  dict for {net unused} $eco_input_nets {
    set driver [eco_driver_iterm $net]
    if {$driver eq "NULL" || [eco_is_gate [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set new_loads {}
    set worst ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst_name [[$iterm getInst] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[dict exists $eco_changed_pins [list $inst_name $pin_name]]} {
        lappend new_loads $iterm
        continue
      }
      set slack [get_property [sta::find_pin "$inst_name/$pin_name"] slack_max]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {[llength $new_loads] == 0 || $worst eq "" || $worst >= $setup_margin} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tree_[incr eco_tree_count]]
    set output [eco_new_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    dict set eco_changed_pins [list [$buffer getName] A] 1
    eco_touch $net
    eco_touch $output
    lappend buffers $buffer
    utl::info FLW 1037 [format "%s drives the %d new loads of %s, whose base loads had %.1f ps." [$buffer getName] \
      [llength $new_loads] [$net getName] $worst]
  }
  return $buffers
}

proc eco_nearest {point centers} {
  set best {}
  foreach center $centers k [lsearch -all $centers *] {
    set distance [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $k $distance]
    }
  }
  return $best
}

# Every net is estimated first, which the estimator needs before it can estimate a single net, and the base's routed
# values then replace the estimates. Nets that the ECO changed are estimated as placed.
proc eco_read_parasitics {spef} {
  estimate_parasitics -placement
  suppress_message STA 1648
  suppress_message STA 1650
  suppress_message STA 1651
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  unsuppress_message STA 1648
  unsuppress_message STA 1650
  unsuppress_message STA 1651
  est::set_parasitics_src placement
  foreach net [dict keys $::eco_touched] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc eco_report_endpoints {} {
  global eco_endpoints
  set setup ""
  set hold ""
  foreach name [dict keys $eco_endpoints] {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      continue
    }
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "INF" && ($setup eq "" || $max < [lindex $setup 0])} {
      set setup [list $max [get_full_name $pin]]
    }
    if {$min ne "INF" && ($hold eq "" || $min < [lindex $hold 0])} {
      set hold [list $min [get_full_name $pin]]
    }
  }
  utl::info FLW 1034 [format "Changed logic: worst setup %.1f ps at %s, worst hold %.1f ps at %s." \
    [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
}

# cell master and place, to find what the repair changes
proc eco_cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
