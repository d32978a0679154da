# Timing model of one mode at one corner

source $::env(PROJECT_DIR)/flow/views_corners.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# Name the functional models by corner alone and the others by mode and corner. The library names differ too, so
# that a top can read both modes of a corner at once.
if {$mode eq "func"} {
  set model ${name}_$corner
} else {
  set model ${name}_${mode}_$corner
}
puts "views: $mode model at $corner into $model.lib"

# Final layout at this corner alone, since with several corners loaded every model takes the slow clock-to-output
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $views/${name}_$corner.spef

# Constraints of the mode without the driving cells, so that no port's driver can enter the model's arcs
set file [open $views/${name}_$mode.sdc]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] set_driving_cell*]
close $file
set model_sdc $views/work/model_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $model_sdc

write_timing_model -library_name $model $views/$model.lib
