set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs wait for chain stitching by location, until then they are tied low by one cell whose net
# the resizer leaves alone.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_cell [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_in_tied_low]
[$tie_cell findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

# ODB cannot swap masters with different pins, so each flop is rebuilt under its own name.
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${flavor}]
  set name [$flop getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$flop findITerm $pin] getNet]
  }
  $flop rename ${name}_replaced
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $flop
  incr swapped
}
$tie_net setDoNotTouch 1
utl::info FLW 901 "Replaced $swapped flops by scan flops."
