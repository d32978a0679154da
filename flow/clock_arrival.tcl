# Mean clock arrival at the block's registers

source $::env(PROJECT_DIR)/flow/views_corners.tcl
set corner $::env(ARRIVAL_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set out $::env(ARRIVAL_OUT)
puts "clock arrival: $corner from $views into $out"

# Final netlist with its parasitics at this corner alone, under the functional constraints, whose driving cells
# and derates shape the arrival as they do in sign-off
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_verilog $views/$name.v
link_design $name
read_spef $views/${name}_$corner.spef
read_sdc $views/${name}_func.sdc

# Take the early and late arrival of each register's rising clock edge, and their midpoint. Macros and clock gates
# are no sinks of the tree, and a falling-edge register would need its own edge, so it stops the count.
set file [open $out.part w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "clock arrival: $clock_name is not propagated"
  }
  if {[llength [all_registers -fall_clock $clock_name -clock_pins]]} {
    error "clock arrival: $clock_name has falling-edge registers"
  }
  set count 0
  set macros 0
  set gates 0
  set early_sum 0.0
  set late_sum 0.0
  set middle_sum 0.0
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory]} {
      incr macros
      continue
    }
    set clock_out 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set clock_out 1
      }
    }
    if {$clock_out} {
      incr gates
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      error "clock arrival: no arrival of $clock_name at [get_full_name $pin]"
    }
    incr count
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    set middle_sum [expr {$middle_sum + ($early + $late) / 2.0}]
  }
  if {!$count} {
    error "clock arrival: $clock_name reaches no register"
  }
  puts $file [format "%s %s registers %d macros %d gates %d mean %.3f early %.3f late %.3f" $corner $clock_name $count \
                $macros $gates [expr {$middle_sum / $count}] [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
  puts [format "clock arrival: %s at %s, %d registers, mean %.1f ps (early %.1f, late %.1f), %d macros left out" \
          $clock_name $corner $count [expr {$middle_sum / $count}] [expr {$early_sum / $count}] \
          [expr {$late_sum / $count}] $macros]
}
close $file
file rename -force $out.part $out
