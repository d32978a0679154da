# Global placement reports and checks

set reports $::env(REPORTS_DIR)
source $::env(PROJECT_DIR)/flow/supply_check.tcl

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

# Worst setup paths of each clock at the slow corner, with derates and uncertainty as constrained
set summary [open $reports/3_3_timing_summary.txt w]
foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $reports/3_3_worst_$clock.rpt
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  set line [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
  puts "placement: $line"
  puts $summary $line
}
close $summary

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
