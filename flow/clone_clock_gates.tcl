# The tree builder balances each clock gate against the depth of the subtree that it drives, so a gate with
# hundreds of registers is clocked 200 ps before them, and its enable and test enable lose that time. Each gate's
# registers are split here by location into groups of at most clone_limit, and every group gets a copy of the gate
# beside it. A gate then sits one cell above its registers, and its enable paths lose only the gate's own delay.
# Sign-off holds clock-pin slew to 60 ps at TT. Run 10's ICGx4 copies with 16 to 24 registers reached 95 ps there
# (319 pins over), so a group has at most 16 registers, and one of more than 8 gets the ICGx8DC.
# The wire counts as much as the count: in run 13, copies of 16 registers whose box spanned 50 to 70 um (half
# perimeter) read 67 to 91 ps routed at TT and needed a split after routing, whose copies then loaded the tree's
# leaves, while copies spanning under 30 um read at most 30 ps. A group is therefore halved again until its
# registers span at most clone_span um, for the gates that are not copied too.
set clone_limit 16
set clone_span 30.0
set ::large_group 8
set block [ord::get_db_block]

proc gate_master {sinks} {
  set name [expr {[llength $sinks] > $::large_group ? "ICGx8DC_ASAP7_75t_R" : "ICGx4_ASAP7_75t_R"}]
  return [[ord::get_db] findMaster $name]
}

source $::env(FLOW_SCRIPTS)/location_groups.tcl

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# half perimeter of the box of a group's pins
proc group_span {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# groups of at most limit items, each halved again by location until it spans at most span
proc split_by_span {items limit span} {
  set groups {}
  foreach group [split_by_location $items $limit] {
    if {[llength $group] > 1 && [group_span $group] > $span} {
      lappend groups {*}[split_by_span $group [expr {([llength $group] + 1) / 2}] $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_by_span $sinks $clone_limit [ord::microns_to_dbu $clone_span]]
  if {[llength $groups] == 1} {
    $gate swapMaster [gate_master $sinks]
    continue
  }

  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }

  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y

    # a gate joins the region of its registers when they all share one
    set regions [lsort -unique [lmap sink $group {[[lindex $sink 0] getInst] getGroup}]]
    set region [expr {[llength $regions] == 1 ? [lindex $regions 0] : "NULL"}]

    # the first group keeps the original gate and net
    if {$index == 0} {
      $gate swapMaster [gate_master $group]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      if {$region ne "NULL" && [$gate getGroup] ne $region} {
        if {[$gate getGroup] ne "NULL"} {
          [$gate getGroup] removeInst $gate
        }
        $region addInst $gate
      }
      incr index
      continue
    }

    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block [gate_master $group] $name]
    foreach {pin net} $inputs {
      [$clone findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $clone
    }
    incr index
    incr clones
  }
}
utl::info FLW 940 "[llength $gates] clock gates, $clones copies added for groups of at most $clone_limit registers\
  spanning at most $clone_span um."
