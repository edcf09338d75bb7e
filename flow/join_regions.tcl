# The resizer puts its buffers in no region, and legalization would push them out of a fence they serve. Buffers and
# inverters in no region are taken in chains joined by signal nets: a chain whose other neighbours (and ports) lie in
# one region and nowhere else joins that region. A chain counts a port's buffer and the inverter ahead of it, which
# stand at the pin inside a band; left out, legalization could not move them the band's depth (DPL-0036). A scan-in
# pin on the chain's nets is no neighbour, since the chain order says nothing of where a cell belongs.
set block [ord::get_db_block]

proc join_candidate {inst} {
  return [expr {[$inst getGroup] eq "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc join_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ne "SI"} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set joined 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $seen $inst] || ![join_candidate $inst]} {
    continue
  }
  # the chain of region-less buffers and inverters that holds this one
  set chain [list $inst]
  dict set seen $inst 1
  set groups [dict create]
  for {set index 0} {$index < [llength $chain]} {incr index} {
    foreach neighbour [join_neighbours [lindex $chain $index]] {
      if {[join_candidate $neighbour]} {
        if {![dict exists $seen $neighbour]} {
          dict set seen $neighbour 1
          lappend chain $neighbour
        }
      } else {
        dict set groups [$neighbour getGroup] 1
      }
    }
  }
  if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL"} {
    set group [lindex [dict keys $groups] 0]
    foreach member $chain {
      $group addInst $member
      incr joined
    }
  }
}
utl::info FLW 908 "$joined buffers joined the region of their neighbours."

# A buffer tree that also serves other regions or no region, such as the scan enable's, joins nothing above, and a
# branch of it that repair put deep inside a band then cannot be legalized out of the band (DPL-0036 on four
# scan-enable buffers 31 um inside host_read). A buffer or inverter that stands inside a region therefore joins it
# when that region holds every load below it, through the buffers and inverters that it drives. Those outside stay
# where repair put them.
proc load_groups {inst} {
  if {[dict exists $::load_memo $inst]} {
    return [dict get $::load_memo $inst]
  }
  dict set ::load_memo $inst {}
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[$net getBTermCount] > 0 || [$net getITermCount] > 64} {
      lappend groups NULL
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load eq $inst || [[$other getMTerm] getName] eq "SI"} {
        continue
      }
      if {[join_candidate $load]} {
        lappend groups {*}[load_groups $load]
      } else {
        lappend groups [$load getGroup]
      }
    }
  }
  set groups [lsort -unique $groups]
  dict set ::load_memo $inst $groups
  return $groups
}

set ::load_memo [dict create]
set joined 0
foreach inst [$block getInsts] {
  if {![join_candidate $inst]} {
    continue
  }
  set groups [load_groups $inst]
  if {[llength $groups] != 1 || $groups eq "NULL"} {
    continue
  }
  set box [lindex [[$groups getRegion] getBoundaries] 0]
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $y >= [$box yMin] && $x < [$box xMax] && $y < [$box yMax]} {
    $groups addInst $inst
    incr joined
  }
}
utl::info FLW 917 "$joined buffers joined the region that they stand in and that holds every load below them."

# Every member of a region is moved inside it before legalization. The legalizer places a group's cells one by one
# within its reach; if any member lies out of reach, it gives up on the whole group and packs every member against
# the region's edges (its brick placement), which emptied the middle of the decode regions and of the memory bands
# and crowded their rims. In run 09 those rims were two of the three places where detailed routing failed.
set clamped 0
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr clamped
    }
  }
}
utl::info FLW 916 "$clamped region members moved inside their regions."
