# Failing setup endpoints at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASSES_ODB) $::env(CLASSES_SDC)

# Estimate wires where cells are placed, else time with none
if {$::env(CLASSES_WIRES) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(CLASSES_WIRES) eq "global_route"} {
  estimate_parasitics -global_routing
}

# One line a failing endpoint: its clock, slack in ps, start and end
set out [open $::env(CLASSES_OUT) w]
set paths [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 0]
foreach path $paths {
  set clock [get_property $path endpoint_clock]
  puts $out [format "%s\t%.1f\t%s\t%s" [expr {$clock eq "" ? "none" : [get_full_name $clock]}] [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts "timing classes: [llength $paths] failing endpoints in $::env(CLASSES_OUT)"
