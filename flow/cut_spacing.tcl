# Router V1 cuts too close to a cell's own V1 cuts, and their repair on a routed database.
#
# Some ASAP7 cells draw V1 cuts of their own, on pins that carry M2 (the clock pin of the ICGx*DC clock gates, the
# SDFH flops and others) and in obstructions. The router keeps 18 nm from them, the cut spacing that the technology
# LEF gives, but the rule deck holds V1 corners to 23 nm where both cuts have an M2 end-cap (V1.S.2). Build B of run
# record 15 had four router cuts on clock gates' clock pins at 18.4 and 20.6 nm from the pin's own cut; the one in
# a sampled window failed sign-off's drc. The 2,577 pairs that the router draws diagonally at 25.5 nm beside the
# flops' cuts drew no marker there, so the stage looks for pairs under 25 nm.
#
# cut_spacing::repair finds such pairs, puts a V1 obstruction over each cell cut concerned (the cut grown by 7 nm, so
# that the router's 18 nm keep it at least 25 nm away), removes the wires of the nets whose cuts are too close (and,
# on a retry, of the nets of the pins that an earlier try named in DRT-1231: flow/unwire_blocked_pins.tcl), routes
# them again from their guides, removes the obstructions and looks again. Pairs left after that stop the flow.
# flow/cut_repair.tcl runs it as a stage of its own.

namespace eval cut_spacing {
  variable limit_nm 25
  variable grow_nm 7
  variable grid 400
}

# V1 rectangles of a master, in its own coordinates, with the pin's name (OBS for an obstruction); cached by name
proc cut_spacing::master_cuts {master} {
  variable masters
  set name [$master getName]
  if {[info exists masters($name)]} {
    return $masters($name)
  }
  set cuts {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "V1"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] OBS]
    }
  }
  set masters($name) $cuts
  return $cuts
}

# V1 rectangles of a via, relative to its origin; cached by name
proc cut_spacing::via_cuts {via} {
  variable vias
  set name [$via getName]
  if {[info exists vias($name)]} {
    return $vias($name)
  }
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set vias($name) $cuts
  return $cuts
}

# Pairs of a router V1 cut and a cell's V1 cut that neither overlap nor keep apart: limit_nm corner to corner, or the
# LEF's 18 nm where they face each other (the deck's V1.S.1; the 18 nm pairs that the router draws there drew no
# marker). Each is
# {net x0 y0 x1 y1 instance pin distance_nm}, with the cell cut's rectangle in database units.
proc cut_spacing::find_pairs {} {
  variable limit_nm
  variable grid
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_nm * $dbu / 1000.0}]
  set side [expr {18 * $dbu / 1000.0}]
  array set cells {}
  set cell_cuts 0
  foreach inst [$block getInsts] {
    set cuts [master_cuts [$inst getMaster]]
    if {$cuts eq {}} {
      continue
    }
    lassign [$inst getOrigin] ox oy
    switch -- [$inst getOrient] {
      R0 { set sx 1; set sy 1 }
      MX { set sx 1; set sy -1 }
      MY { set sx -1; set sy 1 }
      R180 { set sx -1; set sy -1 }
      default { utl::error FLW 1170 "[$inst getName] has orientation [$inst getOrient], which the cut check does not read." }
    }
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1 term
      set xa [expr {$ox + $sx * $x0}]; set xb [expr {$ox + $sx * $x1}]
      set ya [expr {$oy + $sy * $y0}]; set yb [expr {$oy + $sy * $y1}]
      if {$xa > $xb} { lassign [list $xb $xa] xa xb }
      if {$ya > $yb} { lassign [list $yb $ya] ya yb }
      lappend cells([expr {$xa / $grid}],[expr {$ya / $grid}]) [list $xa $ya $xb $yb [$inst getName] $term]
      incr cell_cuts
    }
  }
  set pairs {}
  set router_cuts 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set cuts [via_cuts [$decoder getTechVia]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set cuts [via_cuts [$decoder getVia]]
      } else {
        continue
      }
      if {$cuts eq {}} {
        continue
      }
      lassign [$decoder getPoint] px py
      foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        set ra [expr {$px + $x0}]; set rb [expr {$py + $y0}]; set rc [expr {$px + $x1}]; set rd [expr {$py + $y1}]
        incr router_cuts
        set gx [expr {$ra / $grid}]; set gy [expr {$rb / $grid}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key [expr {$gx + $dx}],[expr {$gy + $dy}]
            if {![info exists cells($key)]} {
              continue
            }
            foreach cell $cells($key) {
              lassign $cell ca cb cc cd inst term
              set gapx [expr {max(0, max($ra, $ca) - min($rc, $cc))}]
              set gapy [expr {max(0, max($rb, $cb) - min($rd, $cd))}]
              if {$ra < $cc && $ca < $rc && $rb < $cd && $cb < $rd} {
                continue
              }
              set distance [expr {hypot($gapx, $gapy)}]
              if {($gapx > 0 && $gapy > 0 && $distance < $limit) || $distance < $side} {
                lappend pairs [list [$net getName] $ca $cb $cc $cd $inst $term [expr {$distance * 1000.0 / $dbu}]]
              }
            }
          }
        }
      }
    }
  }
  utl::info FLW 1171 "$router_cuts router V1 cuts and $cell_cuts cells' own V1 cuts read; [llength $pairs] pairs under $limit_nm nm."
  foreach pair $pairs {
    lassign $pair net ca cb cc cd inst term distance
    utl::info FLW 1172 [format "%s: router cut %.1f nm from the cut of %s/%s at (%.3f, %.3f)" \
      $net $distance $inst $term [expr {double($ca) / $dbu}] [expr {double($cb) / $dbu}]]
  }
  return $pairs
}

# Routes the nets of every close pair again with obstructions over the cells' cuts, with the given detailed_route
# arguments; returns 1 where it routed, 0 where it found nothing to repair.
proc cut_spacing::repair {routing_args} {
  variable grow_nm
  variable limit_nm
  set pairs [find_pairs]
  if {$pairs eq {}} {
    return 0
  }
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set grow [expr {int(round($grow_nm * [$block getDbUnitsPerMicron] / 1000.0))}]
  set obstructions {}
  array set nets {}
  array set covered {}
  foreach pair $pairs {
    lassign $pair net ca cb cc cd
    set nets($net) 1
    if {![info exists covered($ca,$cb)]} {
      set covered($ca,$cb) 1
      lappend obstructions [odb::dbObstruction_create $block $v1 \
        [expr {$ca - $grow}] [expr {$cb - $grow}] [expr {$cc + $grow}] [expr {$cd + $grow}]]
    }
  }
  foreach name [array names nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 1173 "[array size nets] nets lose their wires and are routed again from their guides, with\
    [llength $obstructions] V1 obstructions grown $grow_nm nm over the cells' cuts."
  source $::env(FLOW_SCRIPTS)/unwire_blocked_pins.tcl
  detailed_route {*}$routing_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {![design_is_routed]} {
    utl::error FLW 1174 "Nets are left unrouted after the V1 cut repair."
  }
  set left [find_pairs]
  if {$left ne {}} {
    utl::error FLW 1175 "[llength $left] router V1 cuts stay under $limit_nm nm from a cell's own cut after the repair."
  }
  return 1
}
