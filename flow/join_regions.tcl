# The resizer puts its buffers in no region, and legalization would push them out of a fence they serve, so a
# buffer or inverter whose every neighbour lies in one region joins it.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} {
        dict set groups [$neighbour getGroup] 1
      }
    }
  }
  if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL"} {
    [lindex [dict keys $groups] 0] addInst $inst
    incr joined
  }
}
utl::info FLW 908 "$joined buffers joined the region of their neighbours."
