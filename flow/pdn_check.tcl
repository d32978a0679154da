# Power grid checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/supply_check.tcl

# Fail on any M7 grid shape inside a reserved band
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [$box xMin] [$box xMax]
  }
}
set m7_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
      incr m7_straps
      foreach {x0 x1} $bands {
        if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
          error "pdn: [$net getName] M7 strap at x [expr {double([$box xMin]) / $dbu}] lies in a reserved band"
        }
      }
    }
  }
}
puts "pdn: $m7_straps M7 strap shapes, none in the [expr {[llength $bands] / 2}] bands"

# Fail where the grid leaves a placed instance or a strap unconnected
check_power_grid -net VDD
check_power_grid -net VSS

# Count the via stacks of each M5 strap to the rails it crosses, and of each M6 strap to the M5 straps.
# This only reports, because check_power_grid passes a strap that has lost its stacks while the next
# straps still feed its rails. The floorplan check fails on it.
proc has_cut {cuts key low high} {
  if {[dict exists $cuts $key]} {
    foreach place [dict get $cuts $key] {
      if {$low <= $place && $place <= $high} {
        return 1
      }
    }
  }
  return 0
}

foreach layer {M5 M6} {
  set straps($layer) 0
  set crossings($layer) 0
  set missing($layer) 0
}
foreach name {VDD VSS} {
  set rails [dict create]
  set m5 {}
  set m6 {}
  set cuts [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        for {set level [[$via getBottomLayer] getRoutingLevel]} {$level < [[$via getTopLayer] getRoutingLevel]} {incr level} {
          dict lappend cuts "$level y $y" $x
          dict lappend cuts "$level x $x" $y
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getWireShapeType] eq "FOLLOWPIN" && $layer in {M1 M2}} {
        dict lappend rails "[$box yMin] [$box yMax]" [$box xMin] [$box xMax]
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend m5 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M6" && [$box getDX] > [$box getDY]} {
        lappend m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # M5 to the rails, V2 to V4 at each crossing
  foreach strap $m5 {
    lassign $strap x0 y0 x1 y1
    set crossed 0
    set held 0
    dict for {band spans} $rails {
      lassign $band rail_y0 rail_y1
      if {$rail_y1 <= $y0 || $y1 <= $rail_y0} continue
      set crosses 0
      foreach {left right} $spans {
        if {$left < $x1 && $x0 < $right} {
          set crosses 1
          break
        }
      }
      if {!$crosses} continue
      incr crossed
      set y [expr {($rail_y0 + $rail_y1) / 2}]
      if {[has_cut $cuts "2 y $y" $x0 $x1] && [has_cut $cuts "3 y $y" $x0 $x1] && [has_cut $cuts "4 y $y" $x0 $x1]} {
        incr held
      }
    }
    incr straps(M5)
    incr crossings(M5) $crossed
    incr missing(M5) [expr {$crossed - $held}]
    if {$held < $crossed} {
      puts [format "pdn: %s M5 strap at x %.3f um has %d of %d rail via stacks" $name \
        [expr {($x0 + $x1) / 2.0 / $dbu}] $held $crossed]
    }
  }

  # M6 to the M5 straps, V5 at each crossing
  foreach strap $m6 {
    lassign $strap x0 y0 x1 y1
    set crossed 0
    set held 0
    foreach below $m5 {
      lassign $below left bottom right top
      if {$right <= $x0 || $x1 <= $left || $top <= $y0 || $y1 <= $bottom} continue
      incr crossed
      incr held [has_cut $cuts "5 x [expr {($left + $right) / 2}]" $y0 $y1]
    }
    incr straps(M6)
    incr crossings(M6) $crossed
    incr missing(M6) [expr {$crossed - $held}]
    if {$held < $crossed} {
      puts [format "pdn: %s M6 strap at y %.3f um has %d of %d vias to M5" $name \
        [expr {($y0 + $y1) / 2.0 / $dbu}] $held $crossed]
    }
  }
}
puts "pdn: $straps(M5) M5 straps cross the rails $crossings(M5) times, $missing(M5) without a via stack"
puts "pdn: $straps(M6) M6 straps cross the M5 straps $crossings(M6) times, $missing(M6) without a via"

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
