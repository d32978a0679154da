# Port timing of the block, flat or through its timing model

source $::env(PROJECT_DIR)/flow/views_corners.tcl
set mode $::env(VIEW_TIMING_MODE)
set corner $::env(VIEW_TIMING_CORNER)
set side $::env(VIEW_TIMING_SIDE)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set out $::env(VIEW_TIMING_OUT)
puts "view timing: $side of the $mode mode at $corner into $out"

# Ports on each interface, with the clock that times them. Every descriptor data bit and every scan chain is
# taken, because the wire of each input port sets how far its arcs stray from the flat timing.
set descriptor {desc_valid desc_ready desc_done desc_error}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend descriptor "desc_data\[$bit\]"
}
set interfaces [list descriptor core_clk $descriptor]
lappend interfaces {*}{
  axi_read fabric_clk {axi_rd_arready axi_rd_rvalid axi_rd_rdata[0] axi_rd_rdata[63] axi_rd_rresp[1]
                       axi_rd_arvalid axi_rd_rready axi_rd_araddr[4] axi_rd_araddr[31] axi_rd_arlen[1]}
  axi_write fabric_clk {axi_wr_awready axi_wr_wready axi_wr_bvalid axi_wr_bresp[1]
                        axi_wr_awvalid axi_wr_wvalid axi_wr_wlast axi_wr_wdata[0] axi_wr_wdata[63] axi_wr_wstrb[7]
                        axi_wr_bready}
}

# Scan chains of both domains
foreach domain {core fabric} {
  set ports {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if {($chain < 14) == ($domain eq "core")} {
      lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  lappend interfaces scan_$domain ${domain}_clk $ports
}

# Block constraints of the mode without port budgets, and without the clocks' driving cells. The data inputs keep
# the driving cell that the budgets assume, because the model's arcs and pin capacitance split that driver's load
# between them otherwise than the flat net does. The model side keeps the derates, which apply to its delay arcs
# as they would at the top, and leaves out those of the memory macros inside it.
set file [open $views/${name}_$mode.sdc]
set text [read $file]
close $file
set dropped {current_design set_input_delay set_output_delay}
set kept {}
set drivers 0
foreach command [split [string map {"\\\n" ""} $text] \n] {
  if {[lindex [split [string trim $command]] 0] in $dropped} {
    continue
  }
  if {[string match {set_driving_cell*get_ports \{core_clk\}*} $command]
      || [string match {set_driving_cell*get_ports \{fabric_clk\}*} $command]} {
    continue
  }
  incr drivers [string match set_driving_cell* $command]
  if {$side eq "model" && [string match {set_timing_derate*get_lib_cells*} $command]} {
    continue
  }
  lappend kept $command
}
if {!$drivers} {
  error "view timing: no driving cell of a data input in ${name}_$mode.sdc"
}
set sdc [file rootname $out].sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file

# Flat netlist with its parasitics, or the model in a wrapper with the same ports
if {$side eq "flat"} {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog $views/$name.v
  link_design $name
  read_spef $views/${name}_$corner.spef
} else {
  read_liberty $::env(VIEW_TIMING_LIB)
  foreach library [dict get $corner_libraries $corner] {
    if {[string match *INVBUF* $library]} {
      read_liberty $library
    }
  }
  set file [open $views/$name.v]
  set header ""
  while {[gets $file line] >= 0 && !([string length $header] && $line eq "")} {
    append header $line \n
  }
  close $file
  if {![regexp "module $name \\((\[^)\]*)\\);\n(.*)" $header -> ports declarations]} {
    error "view timing: no port list in $views/$name.v"
  }
  set connections [lmap port [split [string map {" " "" "\n" ""} $ports] ,] {string cat ".$port\($port\)"}]
  set wrapper [file rootname $out].v
  set file [open $wrapper w]
  puts $file "module ${name}_top ($ports);\n$declarations\n $name u_block ([join $connections {, }]);\nendmodule"
  close $file
  read_verilog $wrapper
  link_design ${name}_top
}
read_sdc $sdc

# Hold the scan flops' SE pins at 1 in shift instead of the scan_en port. With SE held at 1, this timer drops the
# unconditioned clock arc of the kit's clock gates and keeps only their falling-edge arcs, so every register behind
# a gate would lose its clock.
if {$side eq "flat" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
  puts "view timing: SE held at 1 on [llength $scan_enables] scan flops, scan_en left free"
}

# Time every port from its clock's edge at the source, with the same edges and loads on both sides. The model
# leaves out clock uncertainty, which the top adds, and 25 ps at the clock pins and 10 fF fall between the points
# of its tables.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 25 [get_ports {core_clk fabric_clk}]
set_load 10 [all_outputs]
foreach {interface clock ports} $interfaces {
  foreach port $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Setup and hold of each input and the latest and earliest clock-to-output of each output, per data edge, each
# with the register or macro pin at the far end of its worst path
proc worst_path {arguments} {
  set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {none none none}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
set file [open $out.part w]
foreach {interface clock ports} $interfaces {
  set period [get_property [get_clocks $clock] period]
  foreach port $ports {
    foreach edge {rise fall} {
      if {[get_property [get_ports $port] direction] eq "input"} {
        lassign [worst_path [list -${edge}_from [get_ports $port] -path_delay max]] late - late_end
        lassign [worst_path [list -${edge}_from [get_ports $port] -path_delay min]] early - early_end
        set values [list setup [expr {$late eq "none" ? $late : $period - $late}] $late_end \
                      hold [expr {$early eq "none" ? $early : -$early}] $early_end]
      } else {
        lassign [worst_path [list -${edge}_to [get_ports $port] -path_delay max]] late late_start
        lassign [worst_path [list -${edge}_to [get_ports $port] -path_delay min]] early early_start
        set values [list clock_to_output_max [expr {$late eq "none" ? $late : $period - $late}] $late_start \
                      clock_to_output_min $early $early_start]
      }
      foreach {check value far} $values {
        puts $file [format "%s %s %s %s %s %s" $interface $port $check $edge \
                      [expr {$value eq "none" ? $value : [format %.2f $value]}] $far]
      }
    }
  }
}

# Port paths that end or start at a memory macro, which has only a typical view. Note that each search frees
# the paths of the one before.
if {$side eq "flat"} {
  set macros {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_property $cell liberty_cell] is_memory]} {
      lappend macros $cell
    }
  }
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs 0
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    incr inputs
    foreach end [find_timing_paths -from $port -to $macro_inputs -unconstrained -group_path_count 1 -endpoint_path_count 1] {
      puts $file "macro [get_full_name $port] [get_full_name [get_property $end endpoint]]"
    }
  }
  set ends [find_timing_paths -from $macros -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    puts $file "macro [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
  puts $file "macro_search [llength $macros] macros $inputs inputs [llength [all_outputs]] outputs"
}
close $file
file rename -force $out.part $out
puts "view timing: wrote $out"
