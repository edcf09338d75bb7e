set block [ord::get_db_block]

proc db_instances {objects} {
  set found {}
  foreach object $objects {
    dict set found [sta::sta_to_db_inst $object] 1
  }
  return [dict keys $found]
}

# Each way's loop registers, its next-position array and the selections between them stand in one region,
# so the two chained selections stay short.
proc cells_of_way {pattern way} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string first "g_way\[$way\]." [string map {\\ {}} [get_full_name $cell]]] >= 0} {
      lappend found $cell
    }
  }
  return $found
}

foreach region $decode_regions {
  lassign $region way x0 y0 x1 y1
  set loop [cells_of_way *.u_loop.offset* $way]
  set array [cells_of_way *.u_lookahead.g_loop* $way]
  if {![llength $loop] || ![llength $array]} {
    utl::error FLW 906 "No decode loop found for way $way."
  }
  set selections {}
  foreach cell [get_fanin -to [get_pins -of_objects $loop -filter "name == D"] -flat -only_cells] {
    if {![string match {SDF*} [get_property $cell ref_name]] && ![string match {ICG*} [get_property $cell ref_name]]} {
      lappend selections $cell
    }
  }
  set members [db_instances [concat $loop $array $selections]]

  set fence [odb::dbRegion_create $block decode_way_$way]
  odb::dbBox_create $fence [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $fence decode_way_$way]
  foreach inst $members {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  utl::info FLW 907 "Region decode_way_$way holds [llength [$group getInsts]] cells."
}
