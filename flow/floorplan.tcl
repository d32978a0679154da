# Die and core from the netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.1f $core_target] um2"

# Solve (aspect h - 2m)(h - 2m) = core for the die height h
set aspect $::env(DIE_ASPECT_RATIO)
set offset $::env(CORE_OFFSET)
set b [expr {-2.0 * $offset * ($aspect + 1)}]
set c [expr {4.0 * $offset * $offset - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap the core to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {round(($die_height - 2 * $offset) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $die_height - 2 * $offset) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $offset}]
set die_height [expr {$core_height + 2 * $offset}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $offset $offset [expr {$offset + $core_width}] [expr {$offset + $core_height}]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA), aspect [format %.3f [expr {$die_width / $die_height}]], utilization [format %.3f $utilization]"
