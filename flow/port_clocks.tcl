source $::env(FLOW_SCRIPTS)/location_groups.tcl

# Port registers are held within 30 ps of the mean clock arrival at every corner, and the flow's check of the final
# database holds them to 25 ps. The slow corner spreads the most, so each register further than 20 ps from the mean
# there is moved, a step a round: a late one onto a lighter branch, an early one behind one more delay buffer on its
# clock net. Routing moved one register by 7 ps past its placement estimate in run 10. A limit of 15 ps did not
# settle: in eight rounds it moved 1,257 to 2,110 registers up a stage, whose loads made the branches above them late,
# and ended with registers 22 to 31 ps late. The routed tree is held by the check instead, and no clock net is split
# onto a branch after routing any more, which took a clean build's host read registers 42 ps late.
set port_limit 20.0
source $::env(FLOW_SCRIPTS)/port_registers.tcl

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set port_pins [port_register_pins]
set all_pins [clk_register_pins [all_registers -clock clk -cells]]

# The edits are made in the database, because insert_buffer stops with EST-0104 once a clock pin has been
# reconnected, and the parasitics are then estimated again for the next round.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set split 0
set raised 0
set previous_late {}
set delayed 0
foreach round {1 2 3 4 5 6 7 8} {
  estimate_parasitics -placement
  set arrivals [lmap pin $all_pins {late_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early {}
  set late {}
  foreach pin $port_pins {
    set offset [expr {[late_arrival $pin] - $mean}]
    if {$offset < -$port_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [$iterm getNet] $iterm
    } elseif {$offset > $port_limit} {
      lappend late [sta::sta_to_db_pin $pin]
    }
  }
  utl::info FLW 930 "Port clock round $round: mean [format %.1f $mean] ps,\
    [llength $late] late and [llength [concat {*}[dict values $early]]] early registers."
  if {![dict size $early] && ![llength $late]} {
    break
  }

  # A late register hangs on a buffer that drives too much. Its late loads move to a copy of that buffer, fed
  # from the same net, so both drive less: the late registers of a leaf that also drives others, or else the
  # leaves of a branch. Moving registers up a stage instead overloaded the branch nets and spread the arrivals.
  # A register that stays late after a split moves up a stage, past its leaf buffer.
  set late_loads [dict create]
  set still_late {}
  foreach iterm $late {
    if {[$iterm getName] in $previous_late} {
      lappend still_late $iterm
    } else {
      dict lappend late_loads [[$iterm getNet] getName] $iterm
    }
  }
  set previous_late [lmap iterm $late {$iterm getName}]
  foreach iterm $still_late {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      $iterm disconnect
      $iterm connect $parent
      incr raised
    }
  }
  set moves {}
  set branches [dict create]
  dict for {net_name iterms} $late_loads {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    set late_count 0
    set load_count 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr load_count
        set pin [get_pins [$load getName]]
        if {[late_arrival $pin] - $mean > $port_limit} {
          incr late_count
        }
      }
    }
    if {2 * $late_count < $load_count} {
      lappend moves [list $leaf $iterms]
      continue
    }
    set branch_driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$branch_driver ne "NULL" && [string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
      dict set branches [$branch_driver getInst] [$leaf getName] [$leaf findITerm A]
    }
  }
  dict for {branch leaf_inputs} $branches {
    set leaf_inputs [dict values $leaf_inputs]
    set loads [expr {[[[$branch findITerm Y] getNet] getITermCount] - 1}]
    if {$loads < 2} {
      continue
    }
    if {[llength $leaf_inputs] >= $loads} {
      set located [lmap input $leaf_inputs {concat $input [lrange [$input getAvgXY] 1 2]}]
      set leaf_inputs [lmap item [lindex [split_by_location $located [expr {($loads + 1) / 2}]] 0] {lindex $item 0}]
    }
    lappend moves [list $branch $leaf_inputs]
  }

  foreach move $moves {
    lassign $move original loads
    set copy [odb::dbInst_create $block [$original getMaster] port_clock_split_$split]
    set copy_net [odb::dbNet_create $block port_clock_split_net_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$original findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set located [lmap load $loads {concat $load [lrange [$load getAvgXY] 1 2]}]
    lassign [group_centre $located] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    incr split
  }

  dict for {net iterms} $early {
    set buffer [odb::dbInst_create $block $delay_master port_clock_delay_$delayed]
    set delayed_net [odb::dbNet_create $block port_clock_delayed_$delayed]
    $delayed_net setSigType CLOCK
    lassign [[lindex $iterms 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $delayed_net
    }
    incr delayed
  }
}
utl::info FLW 931 "$split clock buffers split and $raised registers moved up for late port registers,\
  $delayed delay buffers added."

estimate_parasitics -placement
set arrivals [lmap pin $all_pins {late_arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set offsets [lsort -real [lmap pin $port_pins {expr {[late_arrival $pin] - $mean}}]]
utl::info FLW 932 "Port registers from [format %+.1f [lindex $offsets 0]] to [format %+.1f [lindex $offsets end]] ps\
  about the mean at the slow corner."
