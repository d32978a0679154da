# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Find a macro by master and instance name
proc find_macro {block master name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "macros: no $master named $name"
  }
  return $inst
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place a macro, then step it back inside the core where place_macro has moved it onto the pin tracks
proc put {block master name x y orientation} {
  set inst [find_macro $block $master $name]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set over_x [expr {max(0, [$box xMax] - [$core xMax]) / double($dbu)}]
  set over_y [expr {max(0, [$box yMax] - [$core yMax]) / double($dbu)}]
  if {$over_x > 0 || $over_y > 0} {
    $inst setPlacementStatus PLACED
    set back_x [expr {$over_x > 0 ? $over_x + 0.048 : 0}]
    set back_y [expr {$over_y > 0 ? $over_y + 0.048 : 0}]
    place_macro -macro_name $name -location [list [expr {$x - $back_x}] [expr {$y - $back_y}]] -orientation $orientation
  }
  $inst setPlacementStatus LOCKED
  return $inst
}
set placed {}

# Large RAMs against the north edge, west to east at the quarters of the core, pins towards the logic that uses
# them. NORTH_MACROS names each RAM and its orientation; by default the three transpose RAMs.
set north fakeram_256x128
set north_row {g_pipeline[0].u_fft.u_transpose_ram.u_macro MY g_pipeline[2].u_fft.u_transpose_ram.u_macro R0
               g_pipeline[1].u_fft.u_transpose_ram.u_macro R0}
if {[info exists ::env(NORTH_MACROS)]} {
  set north_row $::env(NORTH_MACROS)
}
set north_count [expr {[llength $north_row] / 2}]
set index 0
foreach {name orientation} $north_row {
  incr index
  set share [expr {$index / ($north_count + 1.0)}]
  lassign [size_of [find_macro $block $north $name]] width height
  lappend placed [put $block $north $name [expr {$core_left + $share * $core_width - $width / 2}] [expr {$core_top - $height}] $orientation]
}
set north_bottom [expr {$core_top - $height}]

# Tile RAMs in two facing pairs in the middle band, slots 0 and 1 west, 2 and 3 east. By default the row lies
# halfway between the south edge and the north row; TILE_ROW_Y fixes its bottom instead, so that a lower core
# keeps the south channel and the channel under the north row takes what is left.
set tile fakeram_256x64
lassign [size_of [find_macro $block $tile "g_slot\[0\].u_tile_ram.u_macro"]] tile_width tile_height
set tile_bottom [expr {$core_bottom + ($north_bottom - $core_bottom - 2 * $halo - $tile_height) / 2}]
if {[info exists ::env(TILE_ROW_Y)]} {
  set tile_bottom $::env(TILE_ROW_Y)
}
if {$tile_bottom + $tile_height + 2 * $halo > $north_bottom} {
  error "macros: the tile row at y $tile_bottom reaches the halo of the north row at y $north_bottom"
}
foreach {west east share} {0 1 0.25 2 3 0.75} {
  set centre [expr {$core_left + $share * $core_width}]
  lappend placed [put $block $tile "g_slot\[$west\].u_tile_ram.u_macro" [expr {$centre - $channel / 2 - $tile_width}] $tile_bottom MY]
  lappend placed [put $block $tile "g_slot\[$east\].u_tile_ram.u_macro" [expr {$centre + $channel / 2}] $tile_bottom R0]
}

# Two-clock RAMs level with the tile RAMs, backed onto the inner ones and facing the AXI logic between them.
# They stand clear of the south edge, so that the read data of the outer tile slots can run east and west to
# the window function under them instead of crossing their pin edges on M6.
set fifo fakeregfile_64x64
lassign [size_of [find_macro $block $fifo u_read_fifo.u_ram.u_macro]] fifo_width fifo_height
set west_edge [expr {double([[[$block findInst "g_slot\[1\].u_tile_ram.u_macro"] getBBox] xMax]) / $dbu}]
set east_edge [expr {double([[[$block findInst "g_slot\[2\].u_tile_ram.u_macro"] getBBox] xMin]) / $dbu}]
lappend placed [put $block $fifo u_read_fifo.u_ram.u_macro [expr {$west_edge + 0.048}] $tile_bottom MY]
lappend placed [put $block $fifo u_write_fifo.u_ram.u_macro [expr {$east_edge - $fifo_width - 0.048}] $tile_bottom R0]

# Step a macro east until no M5 strap pair of the core grid straddles an edge of its grid halo. The grid
# generator cuts such a strap at the halo and drops its vias to the rows beside the macro, which then reach
# their current only from the next strap, 5.4 um away. The pairs lie as flow/pdn.tcl draws them: VSS and VDD
# straps 0.12 um wide, 0.072 um apart, on a pitch of 5.376 um from the track nearest 0.36 um inside the core.
set strap_pitch 5.376
set strap_first [expr {0.012 + round(($core_left + 0.36 - 0.012) / 0.048) * 0.048 - 0.06}]
set strap_span 0.312
set strap_clearance 0.1
proc straddled_strap {edge first pitch span} {
  set start [expr {$first + floor(($edge - $first) / $pitch) * $pitch}]
  if {$edge > $start && $edge < $start + $span} {
    return [expr {$start + $span}]
  }
  return {}
}
foreach inst $placed {
  set grid_halo [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $::env(REGISTER_FILE_GRID_HALO) : $halo}]
  for {set step 0} {$step < 4} {incr step} {
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu - $grid_halo}]
    set east [expr {double([$box xMax]) / $dbu + $grid_halo}]
    set shift 0.0
    foreach edge [list $west $east] {
      set strap_end [straddled_strap $edge $strap_first $strap_pitch $strap_span]
      if {$strap_end ne {}} {
        set shift [expr {max($shift, $strap_end + $strap_clearance - $edge)}]
      }
    }
    if {$shift == 0.0} break
    set name [$inst getName]
    set x [expr {double([$box xMin]) / $dbu + $shift}]
    set y [expr {double([$box yMin]) / $dbu}]
    puts [format "macros: %s steps %.3f um east, clear of the M5 strap at its halo edge" $name $shift]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation [$inst getOrient]
    $inst setPlacementStatus LOCKED
  }
  if {$step == 4} {
    error "macros: [$inst getName] still straddles an M5 strap with its halo edge"
  }
}

# Check that each macro lies in the core, in R0 or MY, and overlaps no other
set boxes {}
foreach inst $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macros: $name has orientation [$inst getOrient]"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts [format "macros: %-46s %-4s at %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {[llength $placed] != 9} {
  error "macros: placed [llength $placed] of 9"
}
set netlist_macros [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
if {$netlist_macros != 9} {
  error "macros: the netlist holds $netlist_macros macros, not 9"
}

# Keep cells out of each halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
}

# Keep global placement out of a band in front of each pin edge, where the hold buffers of the macro's inputs
# gather, so that the wires to its pins keep room. The band is soft, because the rows' end caps and taps stand
# in it. The pins lie on the west edge in R0 and on the east edge in MY. The register files take a wider band:
# their 208 signal pins stand on a 28 um edge, and global route overflowed at their pin edges in two layouts of run 18.
foreach inst $placed {
  set band $::env(MACRO_PIN_BAND)
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set band $::env(REGISTER_FILE_PIN_BAND)
  }
  set band_dbu [expr {round($band * $dbu)}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {max([$box xMin] - $halo_dbu - $band_dbu, [$core xMin])}]
    set x1 [expr {[$box xMin] - $halo_dbu}]
  } else {
    set x0 [expr {[$box xMax] + $halo_dbu}]
    set x1 [expr {min([$box xMax] + $halo_dbu + $band_dbu, [$core xMax])}]
  }
  if {$x1 <= $x0} continue
  set blockage [odb::dbBlockage_create $block $x0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    $x1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]]
  $blockage setSoft
}

# Keep global placement out of the pocket above each register file, between its top and the top of the tile RAM that it
# backs onto. A cell there reaches the far side of that tile RAM only over it, on M6, and global route overflowed
# on M6 at the pocket's edge in three layouts of run 18.
if {$::env(REGISTER_FILE_POCKET)} {
  foreach {fifo tile} [list u_read_fifo.u_ram.u_macro "g_slot\[1\].u_tile_ram.u_macro" \
                           u_write_fifo.u_ram.u_macro "g_slot\[2\].u_tile_ram.u_macro"] {
    set box [[$block findInst $fifo] getBBox]
    set top [[[$block findInst $tile] getBBox] yMax]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [$box yMax] \
      [expr {[$box xMax] + $halo_dbu}] [expr {$top + $halo_dbu}]]
    $blockage setSoft
  }
}

# Keep the tile fetch and the read FIFO's read registers in a region in front of the read FIFO's pin edge, as
# they stood in release 2.0. Placed west of the read FIFO, beside tile RAM 1, they drew its 64 read nets back
# over the macro on M6, and global route overflowed at its pin edge in six layouts of run 18.
set fifo [[$block findInst u_read_fifo.u_ram.u_macro] getBBox]
set x0 [expr {[$fifo xMax] + $halo_dbu}]
set region [odb::dbRegion_create $block fetch_region]
odb::dbBox_create $region $x0 [$fifo yMin] [expr {$x0 + round($::env(FETCH_REGION_WIDTH) * $dbu)}] [$fifo yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region fetch_group]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_tile_fetch.* [$inst getName]] || [string match u_read_fifo.u_ram.read_* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "macros: no cell of the tile fetch or the read FIFO's read registers found"
}
puts "macros: $members cells of the tile fetch and the read FIFO's read registers in the fetch region"

# Keep units in a column of the north row, between two macros' halos or a macro's halo and the core's edge (-),
# from a height in um or the tile row's halo (-) up. COLUMN_REGIONS gives for each column its west and east
# macro, its bottom and a list of the cells' name patterns. The placers keep every other cell that exists by
# then out of a region, so a column must name all that belongs in it, the wrappers and tie cells of the macros
# whose pins face it too.
if {[info exists ::env(COLUMN_REGIONS)]} {
  set tile_row_top [expr {round(($tile_bottom + $tile_height + $halo) * $dbu)}]
  set index 0
  foreach {west_name east_name bottom patterns} $::env(COLUMN_REGIONS) {
    incr index
    if {$west_name eq "-"} {
      set x0 [$core xMin]
    } else {
      set x0 [expr {[[[$block findInst $west_name] getBBox] xMax] + $halo_dbu}]
    }
    if {$east_name eq "-"} {
      set x1 [$core xMax]
    } else {
      set x1 [expr {[[[$block findInst $east_name] getBBox] xMin] - $halo_dbu}]
    }
    set column_bottom [expr {$bottom eq "-" ? $tile_row_top : round($bottom * $dbu)}]
    set region [odb::dbRegion_create $block column_region_$index]
    odb::dbBox_create $region $x0 $column_bottom $x1 [$core yMax]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region column_group_$index]
    set members 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isBlock]} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {!$members} {
      error "macros: no cell matches $patterns"
    }
    puts [format "macros: %d cells of %s in the column from x %.3f to %.3f" $members [join $patterns ", "] \
      [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
  }
}

write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def
