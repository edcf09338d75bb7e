source $::env(FLOORPLAN_OUT)/floorplan.tcl
set block [ord::get_db_block]

proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set tables [instances_of_master fakeram7_256x32]
set roles [dict create \
  encode [instances_of_master fakeram_256x64] \
  sample [lsearch -all -inline $tables *sampl*] \
  dictionary [lsearch -all -inline -not $tables *sampl*]]

foreach slot $macro_slots {
  lassign $slot role index x y orientation
  set name [lindex [dict get $roles $role] $index]
  if {$name eq ""} {
    utl::error FLW 903 "No $role macro for slot $index."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus LOCKED
  utl::info FLW 904 "$role $index is $name, at $x $y $orientation."
}

dict for {role names} $roles {
  set slots [llength [lsearch -all -index 0 $macro_slots $role]]
  if {[llength $names] != $slots} {
    utl::error FLW 905 "[llength $names] $role macros for $slots slots."
  }
}
