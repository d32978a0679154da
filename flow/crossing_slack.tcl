# Slack of the paths between the two clocks

source $::env(PROJECT_DIR)/flow/views_corners.tcl
set corner $::env(CROSSING_CORNER)
set out $::env(CROSSING_OUT)

# Final netlist at this corner alone, with the sign-off's parasitics of the corner
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_verilog $::env(CROSSING_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_spef $::env(CROSSING_SPEF)
set_propagated_clock [all_clocks]

# Worst paths each way from register to flip-flop, against the bound of the crossings. The reset inputs have
# bounds of their own and are left out, and so are the two-clock RAMs, whose ports each take one clock.
set report [open $out w]
puts $report [format "%-6s %-22s %8s %9s  %s" corner crossing bound slack "start and end"]
proc flop_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

foreach {from to} {core_clk fabric_clk fabric_clk core_clk} {
  set paths [find_timing_paths -path_delay max -from [all_registers -clock $from -clock_pins] \
    -to [flop_data_pins $to] -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "crossing slack: no path from $from to $to at $corner"
  }
  foreach path $paths {
    puts $report [format "%-6s %-22s %8.1f %9.1f  %s to %s" $corner "$from to $to" $crossing_bound \
      [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts "crossing slack: $corner into $out"
