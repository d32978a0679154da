# Repairs on the routed layout

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Extract the routed wires and read them into both corners
define_process_corner -ext_model_index 0 X
proc extract_both {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Start from sign-off's parasitics where both corners are given, else from an extraction of our own
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_both 6_0_eco_before
}
stage_report 6_0_eco_before 0

# Repair on the extracted wires, with the fillers out of the rows
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper {*}[env_var_or_empty ECO_REPAIR_ARGS]
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route what the repair touched, then fill the rows again
detailed_route -output_drc $reports/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Time the result the same way, and hand it to the final report as the filled layout
extract_both 6_0_eco_after
stage_report 6_0_eco_after 0
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
puts "eco: [expr {[clock seconds] - $start}] s in all"
