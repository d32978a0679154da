# Frozen outline and the utilization of this netlist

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

# Report the utilization that this netlist gives in the frozen core
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: frozen die $::env(DIE_AREA), core $::env(CORE_AREA) ([format %.1f $core_area] um2),\
  starting utilization [format %.3f $utilization]"
