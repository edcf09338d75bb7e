# The selection trees and select buffers of the decode loops are planned in SLVT, which the repair alone does not
# reach. Cells of the two decode regions other than flops and clock gates take their SLVT twins, which have the same
# footprint and pins.
set db [ord::get_db]
set swapped 0
foreach group [[ord::get_db_block] getGroups] {
  if {![string match decode_way_* [$group getName]]} {
    continue
  }
  foreach inst [$group getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_R$} $master -> base]} {
      continue
    }
    set fast [$db findMaster ${base}_SL]
    if {$fast ne "NULL" && [$inst swapMaster $fast]} {
      incr swapped
    }
  }
}
utl::info FLW 911 "$swapped decode-loop cells moved to SLVT."
