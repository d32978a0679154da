# Clock slew at every corner

set mode $::env(CLOCK_SLEW_MODE)
puts "clock slew: mode $mode on $::env(CLOCK_SLEW_DEF)"

# Libraries of the three corners, each with the macros' typical view
define_corners slow typical fast
foreach corner {slow typical fast} libs [list $::env(SLOW_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" \
                                           $::env(FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# Final layout and the mode's constraints, with the tree built
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_SLEW_DEF)
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SLEW_SDC)]} {
  read_sdc $::env(CLOCK_SLEW_SDC)
} else {
  read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires and read them into every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/clock_slew_$mode.spef
write_spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}

# Fail on any pin over its slew limit, the clock tree's 60 ps among them
set over 0
foreach corner {slow typical fast} {
  report_check_types -max_slew -scene $corner
  set report $::env(REPORTS_DIR)/clock_slew_${mode}_$corner.rpt
  report_check_types -max_slew -scene $corner -violators > $report
  set file [open $report]
  set count [llength [regexp -all -inline -line {VIOLATED} [read $file]]]
  close $file
  puts "clock slew: $mode $corner, $count pins over their limit"
  incr over $count
}
if {$over} {
  error "clock slew: $over pins over their slew limit in mode $mode"
}
