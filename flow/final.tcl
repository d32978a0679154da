# Final layout reports

source $::env(PROJECT_DIR)/flow/stage_report.tcl

# Read the extracted wires into each corner, where the stock report reads them into one
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Worst paths, clock arrival and limits
set reports $::env(REPORTS_DIR)
foreach {check corner} {max slow min fast} {
  report_checks -path_delay $check -scene $corner -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $reports/6_worst_${check}_$corner.rpt
}
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/6_clock_latency_$corner.rpt
  report_clock_skew -scenes $corner -digits 1 > $reports/6_clock_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_limits.rpt

stage_report 6_final 0
