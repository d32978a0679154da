# Port slack of the block, flat or as a timing model in a top

source $::env(PROJECT_DIR)/flow/views_corners.tcl
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set side $::env(TRIAL_SIDE)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set out $::env(TRIAL_OUT)
set started [clock milliseconds]
puts "trial timing: $side, $mode mode at $corner, into $out"

# Block constraints of the mode, one command a line
set file [open $views/${name}_$mode.sdc]
set text [string map {"\\\n" " "} [read $file]]
close $file
set commands [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]

if {$side eq "flat"} {
  # Final netlist with its parasitics and the block's own constraints
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog $views/$name.v
  link_design $name
  read_spef $views/${name}_$corner.spef

  # The timer passes no rising clock edge through a clock gate whose test enable is held at 1, which would leave
  # every gated register of the shift mode untimed. Hold scan_en at the scan flops instead and time no path
  # from the port, which reaches the clock gates alone.
  if {$mode eq "shift"} {
    set kept [lsearch -all -inline -not -exact $commands {set_case_analysis 1 [get_ports {scan_en}]}]
    if {[llength $kept] != [llength $commands] - 1} {
      error "trial timing: no case analysis of scan_en in ${name}_$mode.sdc"
    }
    set sdc [file rootname $out].sdc
    set file [open $sdc w]
    puts $file [join $kept \n]
    close $file
    read_sdc $sdc
    set held {}
    foreach cell [all_registers -cells] {
      set pin [get_pins -quiet [get_full_name $cell]/SE]
      if {[llength $pin]} {
        lappend held $pin
      }
    }
    set_case_analysis 1 $held
    set_false_path -from [get_ports scan_en]
    puts "trial timing: scan_en held at 1 on [llength $held] scan flops"
  } else {
    read_sdc $views/${name}_$mode.sdc
  }
} else {
  # Model and the cells that drive the top's ports
  read_liberty $::env(TRIAL_LIB)
  foreach library [dict get $corner_libraries $corner] {
    if {[string match *INVBUF* $library]} {
      read_liberty $library
    }
  }

  # Wrapper with one top port for each block pin
  set file [open $views/$name.v]
  set header ""
  while {[gets $file line] >= 0 && !([string length $header] && $line eq "")} {
    append header $line \n
  }
  close $file
  if {![regexp "module $name \\((\[^)\]*)\\);\n(.*)" $header -> ports declarations]} {
    error "trial timing: no port list in $views/$name.v"
  }
  set pins [split [string map {" " "" "\n" ""} $ports] ,]
  set wrapper [file rootname $out].v
  set file [open $wrapper w]
  puts $file "module ${name}_top ($ports);\n$declarations\n $name u_block ([join [lmap pin $pins {string cat .$pin ($pin)}] {, }]);\nendmodule"
  close $file
  read_verilog $wrapper
  link_design ${name}_top

  # Top constraints from the block's, with the clocks at the top's ports and propagated through their driving
  # cells to the block's clock pins
  set latencies $::env(TRIAL_LATENCY)
  set clocks {}
  foreach command $commands {
    if {[regexp {^create_clock -name (\S+) -period (\S+) } $command -> clock period]} {
      dict set clocks $clock $period
    }
  }
  set top {}
  foreach command $commands {
    set words [split [string trim $command]]
    set verb [lindex $words 0]

    # Move each port delay that counts from the block's registers to a copy of its clock
    if {$verb in {set_input_delay set_output_delay} && [regexp -- {-reference_pin \[get_pins \{[^\}]*\}\] } $command]} {
      regsub -- {-reference_pin \[get_pins \{[^\}]*\}\] } $command {} command
      set suffix [expr {$verb eq "set_input_delay" ? "launch" : "capture"}]
      regsub -- {-clock \[get_clocks \{(\w+)\}\]} $command "-clock \[get_clocks {\\1_$suffix}\]" command
    } elseif {$verb eq "set_timing_derate" && [string match {*get_lib_cells*} $command]} {
      continue
    } elseif {$verb in {current_design set_max_transition}} {
      continue
    } elseif {$verb in {set_max_delay set_false_path}} {
      # Exceptions between the clocks cover their copies
      dict for {clock period} $clocks {
        set command [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$clock ${clock}_launch ${clock}_capture}\]"] $command]
      }
    } elseif {$verb eq "set_clock_uncertainty"} {
      # The top's own uncertainty, the block's, on every copy of the clock
      set clock [lindex $words end]
      set head [join [lrange $words 0 end-1]]
      lappend top $command "$head ${clock}_launch" "$head ${clock}_capture"
      continue
    }
    lappend top $command

    # Port budgets count from the block's registers, whose clock the top's own registers share once its tree
    # is balanced to the arrival table. A source latency on the clock that reaches the block pins would be added
    # to the port delays too and cancel, so the arrival goes to ideal copies of the clock that only the port
    # delays use. The block's constraints time every -max delay from its reference register's late arrival and
    # every -min delay from its early one, so the copy that captures outputs, whose setup takes the early
    # latency, has the two the other way round.
    if {[regexp {^create_clock -name (\S+) -period (\S+) } $command -> clock period]} {
      if {![dict exists $latencies $clock]} {
        error "trial timing: no clock arrival of $clock in TRIAL_LATENCY"
      }
      lassign [dict get $latencies $clock] early late
      lappend top "create_clock -name ${clock}_launch -period $period" \
        "set_clock_latency -source -early $early \[get_clocks ${clock}_launch\]" \
        "set_clock_latency -source -late $late \[get_clocks ${clock}_launch\]" \
        "create_clock -name ${clock}_capture -period $period" \
        "set_clock_latency -source -early $late \[get_clocks ${clock}_capture\]" \
        "set_clock_latency -source -late $early \[get_clocks ${clock}_capture\]"
    }
  }
  set sdc [file rootname $out].sdc
  set file [open $sdc w]
  puts $file [join $top \n]
  close $file
  read_sdc $sdc
}
puts "trial timing: read in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# Port delays as read, for the check that every port is constrained
set file [open $out.part w]
foreach command $commands {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]*)\}\]\s*$} \
         $command -> direction value clock side_name port]} {
    puts $file [format "delay %s %s %s %s %.2f %s" $port $direction $clock $side_name $value \
                  [expr {[string match {*-reference_pin*} $command] ? "registers" : "source"}]]
  }
}

# Setup and hold slack of the worst path through every port that is not a clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc worst_slack {port direction delay} {
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  puts $file [format "slack %s %s %s %s" $port $direction [worst_slack $object $direction max] \
                [worst_slack $object $direction min]]
}
puts $file [format "runtime %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $file
file rename -force $out.part $out
puts "trial timing: wrote $out in [expr {([clock milliseconds] - $started) / 1000.0}] s"
