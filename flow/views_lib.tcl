# Timing model of one corner

source $::env(PROJECT_DIR)/flow/views_corners.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# Final layout at this corner alone, since with several corners loaded every model takes the slow clock-to-output
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $views/${name}_$corner.spef

# Functional constraints without the driving cells, so that no port's driver can enter the model's arcs
set file [open $views/${name}_func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] set_driving_cell*]
close $file
set model_sdc $views/work/model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $model_sdc

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
