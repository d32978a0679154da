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

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
