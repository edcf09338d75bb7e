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
  $pin connect $leaf
  utl::info FLW 914 "$name clocked from [$leaf getName], [ord::dbu_to_microns [lindex $candidate 0]] um away."
}
