# Routing of the patch

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl
load_design 7_1_place.odb 7_1_place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Take the wires off the nets whose pins changed or moved
set file [open $results/7_1_touched_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed of [llength $names] touched nets taken off"

# Route them, then fill the rows and connect the supplies
detailed_route -output_drc $reports/7_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/7_2_antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Time the result on extracted wires and hand it to the final report as the filled layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_2_route.spef
}
stage_report 7_2_route 0
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
puts "eco: [expr {[clock seconds] - $start}] s in all"
