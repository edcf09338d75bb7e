# Base cells are found in the routed database by their names in the base netlist, which the flow keeps. Every net
# whose pins change is collected in eco_touched for routing, and every input pin that changes in eco_changed_pins,
# as a cell name and a pin name.
set ::eco_touched [dict create]
set ::eco_changed_pins [dict create]
set ::eco_new_insts {}
set ::eco_new_flops {}
set ::eco_added 0
set ::eco_removed 0
set ::eco_net_count 0

proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1000 "Cell $name of the base netlist is not in the database."
  }
  return $inst
}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    dict set eco_touched $net 1
  }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm isInputSignal]} {
    dict set ::eco_changed_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] 1
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_new_net {} {
  global eco_net_count
  return [odb::dbNet_create [ord::get_db_block] eco_net_[incr eco_net_count]]
}

proc eco_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# net that a net repeats through buffers
proc eco_db_root {net} {
  while {1} {
    set driver [eco_driver_iterm $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# database net on the driver pin of a base net
proc eco_base_net {net} {
  global B_root
  lassign [eco_driver_kind B $B_root($net)] kind inst pin
  if {$kind eq "PORT"} {
    set db_net [[[ord::get_db_block] findBTerm $pin] getNet]
  } elseif {$kind in {GATE REGISTER MACRO}} {
    set db_net [[eco_find_inst $inst] findITerm $pin]
    if {$db_net ne "NULL"} {
      set db_net [$db_net getNet]
    }
  } else {
    utl::error FLW 1001 "Base net $net has no driver."
  }
  if {$db_net eq "NULL"} {
    utl::error FLW 1002 "The driver of base net $net drives no net in the database."
  }
  return $db_net
}

proc eco_report_plan {plan path} {
  set out [open $path w]
  foreach key {changed new_registers removed_registers new_cells kept rewire redrive} {
    set items [dict get $plan $key]
    if {$key in {new_registers removed_registers}} {
      set items [dict keys $items]
    }
    puts $out "$key [llength $items]"
    foreach item $items {
      puts $out "  $item"
    }
  }
  puts $out "sources"
  dict for {net source} [dict get $plan sources] {
    puts $out "  $net $source"
  }
  close $out
}

proc eco_scan_master {master} {
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_\w+)$} $master -> drive flavor]} {
    utl::error FLW 1003 "New register of master $master has no scan twin."
  }
  return SDFH${drive}_${flavor}
}

# database net of an ECO net that new cells read
proc eco_source {net sources nets} {
  global E_root E_master
  set net $E_root($net)
  if {[dict exists $nets $net]} {
    return [dict get $nets $net]
  }
  set source [dict get $sources $net]
  switch [lindex $source 0] {
    BASE {
      return [eco_base_net [lindex $source 1]]
    }
    REGISTER {
      lassign $source kind register pin
      set key [eco_register_key $register]
      set inst [eco_find_register $key]
      set db_net [[$inst findITerm $pin] getNet]
      if {$db_net eq "NULL"} {
        set db_net [eco_new_net]
        eco_connect [$inst findITerm $pin] $db_net
      }
      return $db_net
    }
  }
  utl::error FLW 1004 "ECO net $net has no source in the database."
}

proc eco_apply {plan} {
  global E_master E_pins E_root B_master eco_new_insts eco_new_flops eco_added
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sources [dict get $plan sources]
  set nets [dict create]

  # new cells, on new nets or on the base nets they drive afresh
  set redriven [dict create]
  foreach action [dict get $plan redrive] {
    lassign $action base_net eco_net
    dict set redriven $eco_net [eco_base_net $base_net]
  }
  set cells [dict create]
  foreach cell [dict get $plan new_cells] {
    set inst [odb::dbInst_create $block [$db findMaster $E_master($cell)] eco_cell_[incr eco_added]]
    lappend eco_new_insts $inst
    dict set cells $cell $inst
  }
  foreach register [lsort [dict keys [dict get $plan new_registers]]] {
    set master [eco_scan_master $E_master($register)]
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_db_name $register]]
    incr eco_added
    lappend eco_new_insts $inst
    lappend eco_new_flops $inst
    dict set cells $register $inst
  }
  dict for {cell inst} $cells {
    foreach {pin net} $E_pins($cell) {
      if {![eco_pin_is_output $E_master($cell) $pin] || ![info exists E_root($net)]} {
        continue
      }
      if {[dict exists $redriven $net]} {
        set db_net [dict get $redriven $net]
        set old [eco_driver_iterm $db_net]
        if {$old ne "NULL"} {
          $old disconnect
          lappend ::eco_sweep_insts [$old getInst]
        }
      } else {
        set db_net [eco_new_net]
      }
      eco_connect [$inst findITerm $pin] $db_net
      dict set nets $net $db_net
    }
  }

  dict for {cell inst} $cells {
    foreach {pin net} $E_pins($cell) {
      if {[eco_pin_is_output $E_master($cell) $pin] || $pin eq "CLK"} {
        continue
      }
      eco_connect [$inst findITerm $pin] [eco_source $net $sources $nets]
    }
  }

  # loads that move to a net of the new function
  set moves [dict create]
  foreach action [dict get $plan rewire] {
    lassign $action base_inst base_pin base_net eco_net
    if {$base_inst eq "PORT"} {
      utl::error FLW 1005 "Output port $base_pin would move to another net."
    }
    set target [eco_source $eco_net $sources $nets]
    set old_root [eco_base_net $base_net]
    set inst [eco_find_inst $base_inst]
    set iterm [$inst findITerm $base_pin]
    if {[eco_db_root [$iterm getNet]] ne $old_root} {
      # the resizer may have swapped like pins
      set iterm "NULL"
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [eco_db_root [$other getNet]] eq $old_root} {
          set iterm $other
          break
        }
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 1006 "No pin of [$inst getName] is on base net $base_net."
      }
    }
    dict set moves $target $iterm 1
  }

  # A buffer whose loads all move goes with them, so that the buffers in front of them stay, the hold buffers of a
  # macro pin among them.
  dict for {target moving} $moves {
    set absorbed 1
    while {$absorbed} {
      set absorbed 0
      foreach iterm [dict keys $moving] {
        set net [$iterm getNet]
        set driver [eco_driver_iterm $net]
        if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]] || [llength [$net getBTerms]] > 0} {
          continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
        if {[llength [lmap load $loads {expr {[dict exists $moving $load] ? [continue] : $load}}]] > 0} {
          continue
        }
        foreach load $loads {
          dict unset moving $load
        }
        dict set moving [[$driver getInst] findITerm A] 1
        set absorbed 1
      }
    }
    foreach iterm [dict keys $moving] {
      eco_connect $iterm $target
    }
  }

  # registers that the ECO netlist lacks
  global eco_removed_flops
  set eco_removed_flops {}
  foreach register [dict keys [dict get $plan removed_registers]] {
    lappend eco_removed_flops [eco_find_inst $register]
  }
}

proc eco_find_register {key} {
  global eco_register_names
  if {![info exists eco_register_names]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] findMTerm SI] ne "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        set eco_register_names([eco_register_key [eco_unescape [$inst getName]]]) $inst
      }
    }
  }
  if {![info exists eco_register_names($key)]} {
    utl::error FLW 1007 "Register $key is not in the database."
  }
  return $eco_register_names($key)
}

# New flops hang on the clock leaf of the freeze flop, found by its driver, and never on a gated leaf, which would
# stop the counter, or on a leaf of macros or port registers, whose arrival they would move. New cells start amid
# the cells they connect to, and only they move in legalization.
proc eco_place {} {
  global eco_new_insts eco_new_flops
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $eco_new_insts {
    dict set new $inst 1
  }

  set freeze [eco_find_register {u_decoder.g_dictionary[0].u_arbiter.freeze}]
  set leaf [[$freeze findITerm CLK] getNet]
  set driver [eco_driver_iterm $leaf]
  if {$driver eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
    utl::error FLW 1010 "The clock of [$freeze getName] is not a net of the clock tree."
  }
  set driver_master [[$driver getInst] getMaster]
  if {![string match {BUF*} [$driver_master getName]] && ![string match {CKBUF*} [$driver_master getName]]} {
    utl::error FLW 1011 "Leaf [$leaf getName] is driven by [$driver_master getName], not by a clock buffer."
  }
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      utl::error FLW 1012 "Leaf [$leaf getName] also clocks [[$iterm getInst] getName]."
    }
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [$master findMTerm QN] eq "NULL"} {
      continue
    }
    if {[eco_port_register [$iterm getInst]]} {
      utl::error FLW 1013 "Leaf [$leaf getName] clocks the port register [[$iterm getInst] getName]."
    }
  }
  utl::info FLW 1014 "New flops join leaf [$leaf getName] of [$freeze getName], driven by\
    [[$driver getInst] getName] ([$driver_master getName])."
  foreach flop $eco_new_flops {
    eco_connect [$flop findITerm CLK] $leaf
  }

  # new cells among new cells follow them over a few rounds
  lassign [$freeze getLocation] x y
  foreach inst $eco_new_insts {
    $inst setLocation $x $y
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $eco_new_insts {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set box [$neighbour getBBox]
          set weight [expr {[dict exists $new $neighbour] ? 1 : 4}]
          incr xs [expr {$weight * ([$box xMin] + [$box xMax]) / 2}]
          incr ys [expr {$weight * ([$box yMin] + [$box yMax]) / 2}]
          incr count $weight
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      }
    }
  }
  foreach inst $eco_new_insts {
    $inst setPlacementStatus PLACED
  }
  eco_legalize $new
  foreach inst $eco_new_insts {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  utl::info FLW 1015 "Placement violations after the ECO [check_placement -verbose]."
}

# legalize the given cells around the others, which stay where they are
proc eco_legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# data from an input port or to an output port, through buffers and inverters
proc eco_port_register {flop} {
  foreach pin {D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        if {$pin eq "D" && [$iterm isOutputSignal]} {
          lappend queue [[$inst findITerm A] getNet]
        } elseif {$pin eq "QN" && [$iterm isInputSignal]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return 0
}

# Each new flop goes into a core chain ahead of a flop on its own clock leaf, where it adds the least length, so the
# new link has no skew and the old one keeps its hold buffers. A removed flop hands its scan loads to its scan input.
proc eco_stitch {base_report report} {
  global eco_new_flops eco_removed_flops eco_removed
  set block [ord::get_db_block]
  set file [open $base_report]
  set header {}
  set chains [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^order (\d+) (\d+) (\S+)$} $line -> chain position name]} {
      dict lappend chains $chain $name
    } elseif {[regexp {^\d+ } $line]} {
      lappend header [lrange $line 0 2]
    }
  }
  close $file

  foreach flop $eco_removed_flops {
    set name [$flop getName]
    set found 0
    dict for {chain names} $chains {
      set position [lsearch -exact $names $name]
      if {$position >= 0} {
        dict set chains $chain [lreplace $names $position $position]
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 1020 "Removed flop $name is in no scan chain."
    }
    set scan_in [[$flop findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $flop && [eco_scan_only $iterm]} {
        eco_connect $iterm $scan_in
      }
    }
    foreach iterm [$flop getITerms] {
      eco_touch [$iterm getNet]
    }

    # only its own next-state logic may be left
    eco_sweep_candidates [lmap iterm [$flop getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $flop} {
        lappend ::eco_sweep_insts [$iterm getInst]
      }
    }
    set output_name [$output getName]
    odb::dbInst_destroy $flop
    incr eco_removed
    eco_sweep
    set output [$block findNet $output_name]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        utl::error FLW 1021 "Removed flop $name still drives [[$iterm getInst] getName]."
      }
      dict unset ::eco_touched $output
      odb::dbNet_destroy $output
    }
  }

  foreach flop $eco_new_flops {
    set leaf [[$flop findITerm CLK] getNet]
    set box [$flop getBBox]
    set best ""
    dict for {chain names} $chains {
      if {$chain >= 15} {
        continue
      }
      for {set position 1} {$position < [llength $names]} {incr position} {
        set second [eco_find_inst [eco_unescape [lindex $names $position]]]
        if {[[$second findITerm CLK] getNet] ne $leaf} {
          continue
        }
        set first [eco_find_inst [eco_unescape [lindex $names [expr {$position - 1}]]]]
        set added [expr {[eco_distance $first $flop] + [eco_distance $flop $second] - [eco_distance $first $second]}]
        if {$best eq "" || $added < [lindex $best 0]} {
          set best [list $added $chain $position $second]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 1022 "No scan chain has a flop on leaf [$leaf getName]."
    }
    lassign $best added chain position second
    eco_connect [$flop findITerm SI] [[$second findITerm SI] getNet]
    eco_connect [$flop findITerm SE] [[$second findITerm SE] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [eco_new_net]
      eco_connect [$flop findITerm QN] $output
    }
    eco_connect [$second findITerm SI] $output
    dict set chains $chain [linsert [dict get $chains $chain] $position [$flop getName]]
    utl::info FLW 1023 "[$flop getName] joins chain $chain ahead of [$second getName],\
      [format %.1f [expr {$added / 1000.0}]] um longer."
  }

  # links through buffers only
  dict for {chain names} $chains {
    for {set position 1} {$position < [llength $names]} {incr position} {
      set first [eco_find_inst [eco_unescape [lindex $names [expr {$position - 1}]]]]
      set second [eco_find_inst [eco_unescape [lindex $names $position]]]
      if {[eco_db_root [[$second findITerm SI] getNet]] ne [[$first findITerm QN] getNet]} {
        utl::error FLW 1024 "Chain $chain does not run from [$first getName] to [$second getName]."
      }
    }
  }

  set out [open $report w]
  puts $out [format "%-5s %-12s %-13s %6s %s" chain domain port length "first and last flop"]
  foreach entry $header {
    lassign $entry chain domain port
    set names [dict get $chains $chain]
    puts $out [format "%-5d %-12s %-13s %6d %s %s" $chain $domain $port [llength $names] [lindex $names 0] \
      [lindex $names end]]
  }
  puts $out ""
  dict for {chain names} $chains {
    set position 0
    foreach name $names {
      puts $out "order $chain $position $name"
      incr position
    }
  }
  close $out
}

proc eco_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# scan input, or buffers to scan inputs only
proc eco_scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![eco_is_buffer $inst]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load getInst] ne $inst && ![eco_scan_only $load]} {
      return 0
    }
  }
  return 1
}

# gates left without loads, then the gates that fed only them
set ::eco_sweep_insts {}

proc eco_sweep_candidates {iterms} {
  global eco_sweep_insts
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set driver [eco_driver_iterm $net]
      if {$driver ne "NULL"} {
        lappend eco_sweep_insts [$driver getInst]
      }
    }
  }
}

proc eco_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master findMTerm QN] ne "NULL"
      || [$master findMTerm GCLK] ne "NULL"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [llength [$net getBTerms]] > 0
        || [$net getSigType] ne "SIGNAL")} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc eco_sweep {} {
  global eco_sweep_insts eco_touched eco_removed
  set queue $eco_sweep_insts
  set eco_sweep_insts {}
  foreach net [dict keys $eco_touched] {
    set driver [eco_driver_iterm $net]
    if {$driver ne "NULL"} {
      lappend queue [$driver getInst]
    }
  }
  set destroyed [dict create]
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $destroyed $inst] || ![eco_dead $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set nets [lsort -unique $nets]
    set ::eco_new_insts [lsearch -all -inline -not -exact $::eco_new_insts $inst]
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    incr eco_removed
    foreach net $nets {
      if {[$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset eco_touched $net
        odb::dbNet_destroy $net
        continue
      }
      eco_touch $net
      set driver [eco_driver_iterm $net]
      if {$driver ne "NULL"} {
        lappend queue [$driver getInst]
      }
    }
  }
}
