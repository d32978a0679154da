# Standalone constraints of one mode

source $::env(PROJECT_DIR)/flow/views_corners.tcl
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# Final layout timed at the three corners
define_corners SS TT FF
dict for {corner libraries} $corner_libraries {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $views/${name}_$corner.spef
}

# Read the mode with the tree built, so that the port budgets take a reference pin at the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set written $views/work/$mode.sdc
write_sdc $written

# Let the driving cell resolve at every corner, and drop the repeats that each corner's macro view adds
set file [open $written]
set lines [split [read $file] \n]
close $file
set kept [list "# Tuxford-SRU $mode mode, written from the final layout by flow/views_sdc.tcl"]
foreach line $lines {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {[string match set_timing_derate* $line] && $line in $kept} {
    continue
  }
  lappend kept $line
}
set file [open $views/${name}_$mode.sdc w]
puts $file [join $kept \n]
close $file
puts "views: $mode constraints in ${name}_$mode.sdc, [llength $kept] lines"
