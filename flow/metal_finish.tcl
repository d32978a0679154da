# Filled layout of a metal-only change, from its spliced DEF

set start [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Restore what the DEF does not carry: the supply rules of the grid, the spares' dont_touch and the locked cells,
# which DEF writes as FIXED and reads back as FIRM
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set spares 0
set locked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "metal_finish: dont_touch on $spares spare cells, $locked cells locked again"

# Check that every net is joined by its wires
set faults [check_wiring]
if {$faults != 0} {
  error "metal_finish: $faults wiring faults"
}
if {![design_is_routed -verbose]} {
  error "metal_finish: the layout has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "metal_finish: [expr {[clock seconds] - $start}] s in all"
