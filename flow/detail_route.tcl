# Detailed route reports

source $::env(PROJECT_DIR)/flow/stage_report.tcl

# Time the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

stage_report 5_2_route
