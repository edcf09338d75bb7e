set block [ord::get_db_block]

proc instances_of {pins} {
  set found {}
  foreach pin $pins {
    dict set found [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  return [dict keys $found]
}

# The first pass-through stage is found from the north pins and the second from the south pins.
set stages [dict create \
  north [instances_of [get_fanout -from [get_ports {pass_in[*]}] -endpoints_only -flat]] \
  south [instances_of [get_fanin -to [get_ports {pass_out[*]}] -startpoints_only -flat]]]

foreach band $pass_bands {
  lassign $band edge x0 y0 x1 y1
  set region [odb::dbRegion_create $block pass_$edge]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region pass_$edge]
  foreach flop [dict get $stages $edge] {
    $group addInst $flop
  }
  utl::info FLW 902 "Band pass_$edge holds [llength [dict get $stages $edge]] flops."
}
