# Timing ECO on the routed database, not yet part of the flow: setup and hold repair with the parasitics extracted
# from the routed layout, then legalization of the new and resized cells alone and incremental routing of the nets
# they touch. It reads 6_final_route.spef, a copy of the final stage's parasitics, once for each corner.
# Tried on run 10's database, the setup repair took the worst slack from -108 to -52 ps in 520 iterations and then
# stopped with RSZ-0074 (a buffering move found no global route for a net), before legalization and routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_SCRIPTS)/final_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# The incremental global route follows every cell and net that changes from here on.
global_route -start_incremental
# Nets that the repair changes get placement estimates; every other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_route.spef
}
proc report_slack {stage} {
  utl::info FLW 960 "$stage: setup [format %.1f [sta::worst_slack -corner slow -max]] ps at slow,\
    hold [format %.1f [sta::worst_slack -corner fast -min]] ps at fast and\
    [format %.1f [sta::worst_slack -corner slow -min]] ps at slow,\
    setup TNS [format %.1f [sta::total_negative_slack -corner slow -max]] ps"
}
report_slack "routed"

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

repair_timing -setup -repair_tns 100 -max_passes 20 -skip_last_gasp -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -verbose
report_slack "repaired, before legalization"

# Every new or resized cell is moved by a site, so that legalization moves it again and its nets get new guides.
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
  }
}

# Only new and resized cells move in legalization.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
source $::env(FLOW_SCRIPTS)/join_regions.tcl
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
utl::info FLW 961 "Placement violations after the ECO [check_placement -verbose]."

# The wires of every net on a new, resized or moved cell are taken up and routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "$changed cells new, resized or moved; [dict size $touched] nets routed again."
global_route -end_incremental
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 963 "Placement violations after fill [check_placement -verbose]."
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
