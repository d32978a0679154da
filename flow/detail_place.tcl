# Legalized placement

source $::env(PROJECT_DIR)/flow/stage_report.tcl
stage_report 3_5_place_dp
