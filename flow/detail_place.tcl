# Legalized placement

source $::env(PROJECT_DIR)/flow/stage_report.tcl

# Spare gate clusters, legalized among the placed cells
source $::env(PROJECT_DIR)/flow/spares.tcl
global_connect
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "detail place: $violations placement violations after the spares"
}
estimate_parasitics -placement

stage_report 3_5_place_dp
