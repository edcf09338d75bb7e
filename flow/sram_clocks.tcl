set block [ord::get_db_block]

# a leaf net counts as ungated when buffers alone lead from it back to the root net
proc reaches_root {net root} {
  while {[$net getName] ne $root} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# SRAM clocks onto the register tree
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set ranked {}
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set leaf NULL
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {[reaches_root $net $root]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    utl::error FLW 913 "No ungated leaf of $root for $name."
  }
  # The nearest ungated leaf lay up to 50 um from an SRAM's pin, and that wire took the leaf's pins to 64 to 135 ps
  # at TT routed in run 13, which the timing ECO then split onto driver copies hung on the tree's branch nets. Each
  # SRAM gets that copy here instead, before timing repair and routing: a copy of the leaf's driver, fed from the
  # leaf's own input net so that it stands at the leaf's depth, placed beside the SRAM's pin and driving it alone.
  set driver [[$leaf getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] "sram_clock_$index"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_net_$index"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  set sram_box [[$block findInst $name] getBBox]
  # beside the edge that holds the pin, since mirrored SRAMs have their pins on the right
  if {$x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set copy_x [expr {[$sram_box xMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set copy_x [expr {[$sram_box xMax] + [ord::microns_to_dbu 1.0]}]
  }
  $copy setLocation $copy_x $y
  $copy setPlacementStatus PLACED
  incr index
  utl::info FLW 914 "$name clocked by a copy of [$driver getName], whose leaf is [ord::dbu_to_microns [lindex $candidate 0]] um away."
}
