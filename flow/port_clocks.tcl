source $::env(FLOW_SCRIPTS)/location_groups.tcl

# Port registers are held within 30 ps of the mean clock arrival at every corner, and the flow's check of the final
# database holds them to 25 ps. The slow corner spreads the most, so each register further than port_limit after the
# mean there, or early_limit before it, is moved, a step a round: a late one onto a lighter branch, an early one
# behind a delay buffer on its clock net that drives at most eight such registers. The delay buffer is a BUFx3 in
# SLVT, which adds about 20.5 ps at SS with eight registers behind it (BUFx4 in RVT: 36.5 ps), so that a register
# just over 12 ps early comes out inside 20 ps late. With the RVT BUFx4 and one buffer for all the early registers
# of a net, an early limit of 12 ps put 810 registers behind buffers in the first round, most of which came out over
# 20 ps late, and the rounds ended at +33.1 ps; with 20 ps, a clean build's earliest port register went from -14.6 ps
# here to -27.9 ps on the routed extraction (pass_in). A late limit of 15 ps did not settle either: in eight rounds it
# moved 1,257 to 2,110 registers up a stage, whose loads made the branches above them late. A second pass after
# legalization moved hundreds of registers again and spread them to +34 ps, so there is none.
#
# flow/post_cts.tcl sources the script after the tree and flow/post_global_route.tcl again on global-route
# parasitics, early registers only, in one round; each caller may set these before it: the limits, the number of
# rounds, the parasitics (placement or global_routing), whether late registers move, and the closing report.
foreach {name value} {port_limit 20.0 early_limit 12.0 port_rounds 8 port_parasitics placement port_move_late 1
  port_report 1} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {![info exists port_pass]} {
  set port_pass 0
}
incr port_pass
source $::env(FLOW_SCRIPTS)/port_registers.tcl

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set port_pins [port_register_pins]
set all_pins [clk_register_pins [all_registers -clock clk -cells]]

# The edits are made in the database, because insert_buffer stops with EST-0104 once a clock pin has been
# reconnected, and the parasitics are then estimated again for the next round.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
set split 0
set raised 0
set previous_late {}
set delayed 0
for {set round 1} {$round <= $port_rounds} {incr round} {
  estimate_parasitics -$port_parasitics
  set arrivals [lmap pin $all_pins {late_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early {}
  set late {}
  foreach pin $port_pins {
    set offset [expr {[late_arrival $pin] - $mean}]
    if {$offset < -$early_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [$iterm getNet] $iterm
    } elseif {$offset > $port_limit && $port_move_late} {
      lappend late [sta::sta_to_db_pin $pin]
    }
  }
  utl::info FLW 930 "Port clock pass $port_pass round $round: mean [format %.1f $mean] ps,\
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
    set copy [odb::dbInst_create $block [$original getMaster] port_clock_split_${port_pass}_$split]
    set copy_net [odb::dbNet_create $block port_clock_split_net_${port_pass}_$split]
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

  set early_groups {}
  dict for {net iterms} $early {
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      lappend early_groups $net [lrange $iterms $first [expr {$first + 7}]]
    }
  }
  foreach {net iterms} $early_groups {
    set buffer [odb::dbInst_create $block $delay_master port_clock_delay_${port_pass}_$delayed]
    set delayed_net [odb::dbNet_create $block port_clock_delayed_${port_pass}_$delayed]
    $delayed_net setSigType CLOCK
    set located [lmap iterm $iterms {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]
    lassign [group_centre $located] x y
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

proc report_port_offsets {parasitics} {
  estimate_parasitics -$parasitics
  set arrivals [lmap pin [clk_register_pins [all_registers -clock clk -cells]] {late_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offsets [lsort -real [lmap pin [port_register_pins] {expr {[late_arrival $pin] - $mean}}]]
  utl::info FLW 932 "Port registers from [format %+.1f [lindex $offsets 0]] to [format %+.1f [lindex $offsets end]]\
    ps about the mean at the slow corner, $parasitics parasitics."
}
if {$port_report} {
  report_port_offsets $port_parasitics
}
