# Global route reports

source $::env(PROJECT_DIR)/flow/stage_report.tcl
stage_report 5_1_grt
