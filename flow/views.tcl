# Hand-off views of the final layout

set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Extract the routed wires once. The RC rules hold a single model, so the three corners share it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_SS.spef
foreach corner {TT FF} {
  file copy -force $views/${name}_SS.spef $views/${name}_$corner.spef
}

# Netlists, with and without the cells that carry no signal
set physical_only {}
foreach master [lsort -unique [lmap instance [$block getInsts] {[$instance getMaster] getName}]] {
  set signal 0
  foreach terminal [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical_only $master
  }
}
puts "views: physical-only masters: $physical_only"
write_verilog -remove_cells $physical_only $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_physical.v

# Abstract with every used layer blocked over the die
set abstract $views/work/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# M7 parts of a via placed at x y
proc via_m7 {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Collect the block's M7 shapes: special wires and their vias, signal wires and their vias, and pins
set m7_shapes {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend m7_shapes {*}[via_m7 $via {*}[$box getViaXY]]
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend m7_shapes {*}[via_m7 $via {*}[$shape getViaXY]]
    } elseif {[[$shape getTechLayer] getName] eq "M7"} {
      lappend m7_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "views: [llength $m7_shapes] M7 shapes in the block"

# Stop on M7 inside a cell, which the strips below do not look at
foreach master [lsort -unique [lmap instance [$block getInsts] {[$instance getMaster] getName}]] {
  set master [[ord::get_db] findMaster $master]
  set boxes [$master getObstructions]
  foreach terminal [$master getMTerms] {
    foreach pin [$terminal getMPins] {
      lappend boxes {*}[$pin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      error "views: [$master getName] has M7 geometry"
    }
  }
}

# Block M7 in each gap between the reserved bands with one strip over the die's height, from the block's first
# to its last M7 shape in the gap, so that the top keeps the M7 spacing from the strip on its outermost band
# tracks. A strip keeps to the die edge where the gap ends there.
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set band_width [expr {round($::env(BAND_WIDTH) * $dbu)}]
set band_pitch [expr {round($::env(BAND_PITCH) * $dbu)}]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
set gaps {}
for {set left [$die xMin]} {$left < [$die xMax]} {incr left $band_pitch} {
  set gap_left [expr {$left + $band_width}]
  set gap_right [expr {min($left + $band_pitch, [$die xMax])}]
  if {$gap_left >= $gap_right} {
    continue
  }
  set inside {}
  foreach box $m7_shapes {
    if {[lindex $box 0] < $gap_right && [lindex $box 2] > $gap_left} {
      lappend inside $box
    }
  }
  if {![llength $inside]} {
    puts "views: no M7 shape between [um $gap_left] and [um $gap_right] um, so that gap is left open"
    continue
  }
  set strip_left [tcl::mathfunc::min {*}[lmap box $inside {lindex $box 0}]]
  set strip_right [tcl::mathfunc::max {*}[lmap box $inside {lindex $box 2}]]
  set east "[um [expr {$gap_right - $strip_right}]] um from the band edge at [um $gap_right]"
  if {$gap_right == [$die xMax]} {
    set strip_right $gap_right
    set east "up to the die edge"
  }
  set spacing [$m7 getSpacing [expr {$strip_right - $strip_left}] [expr {[$die yMax] - [$die yMin]}]]
  puts "views: M7 strip [um $strip_left] to [um $strip_right] um, [um [expr {$strip_left - $gap_left}]] um from the\
    band edge at [um $gap_left] and $east, M7 spacing to it [um $spacing] um for a wire of [um $m7_width] um"
  lappend gaps [format "     RECT  %s %s %s %s ;" [um $strip_left] [um [$die yMin]] [um $strip_right] [um [$die yMax]]]
}
set file [open $abstract]
set text [read $file]
close $file
set whole [format {(\n    LAYER M7 ;\n)\s+RECT\s+%s\s+%s\s+%s\s+%s\s*;\n} \
  {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %g [expr {double($value) / $dbu}]}]]
if {[regsub $whole $text "\\1[join $gaps \n]\n" text] != 1} {
  error "views: no M7 blockage over the whole die in $abstract"
}
set file [open $views/$name.lef w]
puts -nonewline $file $text
close $file
puts "views: M7 blockage split into [llength $gaps] strips between the reserved bands"
