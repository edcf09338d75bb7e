set block [ord::get_db_block]

proc band_members {pins} {
  set found {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# The registers of a band are found from its pins: the first scan flops that the inputs reach, or the last ones
# that drive the outputs.
foreach band $bands {
  lassign $band name pattern direction x0 y0 x1 y1
  if {$direction eq "in"} {
    set ports [get_ports $pattern -filter "direction == input"]
    set members [band_members [get_fanout -from $ports -endpoints_only -flat]]
  } else {
    set ports [get_ports $pattern -filter "direction == output"]
    set members [band_members [get_fanin -to $ports -startpoints_only -flat]]
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach flop $members {
    $group addInst $flop
  }
  utl::info FLW 902 "Band $name holds [llength $members] flops."
}
