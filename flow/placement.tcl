# Global placement checks

set reports $::env(REPORTS_DIR)
source $::env(PROJECT_DIR)/flow/supply_check.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

# Stitch the chains again on the final global placement, which has moved the flops since the first stitch
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
estimate_parasitics -placement

# Fail on any endpoint, clock or input that the constraints leave open
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks > $reports/3_3_check_setup.txt
set channel [open $reports/3_3_check_setup.txt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  error "placement: check_setup is not clean, see $reports/3_3_check_setup.txt"
}

# Worst setup paths of each clock at the slow corner
foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -path_group $clock -scene slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $reports/3_3_worst_$clock.rpt
}

stage_report 3_3_place_gp
