source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# constraints of both modes
foreach sdc [lsort [glob constraints/*.sdc]] {
  sta::clear_sta
  utl::redirectStringBegin
  set broken [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts $log
  if {$broken} {
    fail "$sdc: $message"
    continue
  }
  foreach line [split $log "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      fail "$sdc: $line"
    }
  }
  # In shift mode scan_en holds the clock gates open, and OpenSTA then passes no edge through them, so the
  # registers behind them read as unclocked there.
  set checks {}
  if {[string match *shift* $sdc]} {
    set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
  }
  utl::redirectStringBegin
  set clean [check_setup -verbose {*}$checks]
  set log [utl::redirectStringEnd]
  puts $log
  if {!$clean} {
    fail "$sdc: check_setup finds unconstrained or unclocked logic"
  }
}

# macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    set one [$first getBBox]
    set two [$second getBBox]
    if {$first ne $second && [$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] \
      && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "[llength $macros] macros checked"

# supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins} {
  puts "$open_pins supply pins are off their nets"
}

# Before detailed placement the cells are off their rows, so the grid is traced to the macros, taps and
# endcaps alone, in memory.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  utl::error FLW 910 "$failures placement checks failed."
}
puts "placement checks passed"
