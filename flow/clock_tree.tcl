# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/stage_report.tcl

# Follow a net up the tree to its clock port, counting inversions. A clock gate or any other cell ends
# the trace, so that no memory is hung behind a gate.
proc tree_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    if {[string match *INV $kind]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Collect the leaf buffers of each tree, those that drive register clock pins in step with the port
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} continue
  set root [tree_port $output]
  if {$root eq "" || [lindex $root 1] % 2} continue
  set box [$inst getBBox]
  dict lappend leaves [lindex $root 0] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $output]
}

# Hang each memory clock pin on the net that feeds the nearest leaf buffer of its own clock's tree, through a
# buffer of its own at the pin. The memory is then clocked with the registers around it, and its 25 fF pin
# stays off the tree.
proc above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    if {[llength [$upper getBTerms]]} break
    set net $upper
  }
  return $net
}
# Core M5 straps of the ground net, as centre x and y span
set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    lappend ground_straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
  }
}

# Put a buffer beside the nearest ground strap outside its memory and halo, which crosses the rows. Placed at the pin,
# both clock buffers of a register file stood at the end of a row next to its pin edge, where the rails reach
# the first M5 pair only 4.4 um further on, and they set the worst ground drop of the die.
proc strap_beside {straps inst x y} {
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set best ""
  foreach strap $straps {
    lassign $strap strap_x low high
    if {$y < $low || $y > $high || ($strap_x > [$box xMin] - $halo && $strap_x < [$box xMax] + $halo)} continue
    if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
      set best $strap_x
    }
  }
  if {$best eq ""} {
    return $x
  }
  return $best
}

foreach entry $::macro_clock_pins {
  lassign $entry name pin clock gate_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [strap_beside $ground_straps $inst [expr {([$box xMin] + [$box xMax]) / 2}] $y]
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  lassign $best distance leaf_net
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # An ungated pin hangs on the net above the leaf through its buffer
  if {$gate_name eq ""} {
    set net [above $leaf_net $::env(MACRO_CLOCK_LEVELS)]
    $iterm connect $net
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins $name/$pin] -location $location \
      -buffer_name macro_clock_buffer -net_name macro_clock
    puts [format "clock: %s/%s on %s, %.1f um from the nearest leaf" $name $pin [$net getName] [expr {double($distance) / $dbu}]]
    continue
  }

  # A gated pin keeps its gate, which hangs one level higher and drives the pin through the buffer. The gate
  # alone gives over 100 ps of slew into the 25 fF pin, and a tree of one sink gets no buffer.
  set gate [$block findInst $gate_name]
  set net [above $leaf_net [expr {$::env(MACRO_CLOCK_LEVELS) + 1}]]
  [$gate findITerm CLK] connect $net
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins $name/$pin] -location $location \
    -buffer_name macro_clock_buffer -net_name macro_clock
  $gate setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
  puts [format "clock: %s/%s behind %s on %s, %.1f um from the nearest leaf" $name $pin $gate_name [$net getName] \
    [expr {double($distance) / $dbu}]]
}

# Raise each memory clock gate in the tree while its pin's clock arrives well after the registers of its clock,
# at the slow corner. The tree's depth varies, so the nearest leaf can lie a level below its neighbours, and a
# gate hung two levels above it clocked its memory 40 ps after the registers at FF, which took hold buffers at the
# memory's inputs.
estimate_parasitics -placement
set register_arrival {}
foreach clock {core_clk fabric_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  dict set register_arrival $clock [expr {$total / $count}]
  puts [format "clock: %s registers arrive at %.1f ps on average at the slow corner" $clock [dict get $register_arrival $clock]]
}
# A raise that leaves more than MACRO_GATE_SLEW at the gate's clock pin, as estimated at placement, gives the gate
# a buffer of its own at the upper net's driver and ends there: an upper net spans its whole branch, and the wire
# from it to a gate beside a register file gave 67 ps at SS in layout F of run 18.
proc buffer_gate {gate_clock} {
  foreach iterm [[$gate_clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins [[$gate_clock getInst] getName]/CLK] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name macro_gate_buffer -net_name macro_gate_clock
  estimate_parasitics -placement
}

proc raise_gate {gate_clock upper} {
  $gate_clock disconnect
  $gate_clock connect $upper
  estimate_parasitics -placement
  if {[gate_slew $gate_clock] <= $::env(MACRO_GATE_SLEW)} {
    return 1
  }
  buffer_gate $gate_clock
  return 0
}
proc gate_slew {gate_clock} {
  get_property [get_pins [[$gate_clock getInst] getName]/CLK] slew_max_rise
}
foreach entry $::macro_clock_pins {
  lassign $entry name pin clock gate_name
  if {$gate_name eq ""} continue
  set gate_clock [[$block findInst $gate_name] findITerm CLK]
  for {set raised 0} {$raised < 3} {incr raised} {
    set late [expr {[get_property [get_pins $name/$pin] arrival_max_rise] - [dict get $register_arrival $clock]}]
    set net [$gate_clock getNet]
    set upper [above $net 1]
    if {$late < $::env(MACRO_CLOCK_LATE) || $upper eq $net || ![raise_gate $gate_clock $upper]} break
  }

  # A gate left with more than MACRO_GATE_SLEW where it first hangs gets a buffer of its own too. Hung on a branch
  # net of the derivative's tree, two gates gave 70 ps at SS and slowed the branch's leaf buffers past 60 ps (run 32).
  if {[gate_slew $gate_clock] > $::env(MACRO_GATE_SLEW) && ![string match macro_gate_clock* [[$gate_clock getNet] getName]]} {
    buffer_gate $gate_clock
  }
  puts [format "clock: %s/%s on %s, %.1f ps after the registers, raised %d levels, %.1f ps of slew at the gate" \
    $name $pin [[$gate_clock getNet] getName] \
    [expr {[get_property [get_pins $name/$pin] arrival_max_rise] - [dict get $register_arrival $clock]}] $raised \
    [gate_slew $gate_clock]]
}

# Raise each gate of registers that launch setup-critical paths (EARLY_CLOCK_GATES) while the mean arrival of
# its registers is 10 ps or more after the mean register arrival at SS. The tree builder hangs such a gate with
# the register leaves, so the gate and the tree below it delay the launch by about 40 ps.
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set early 0
  foreach pattern $::env(EARLY_CLOCK_GATES) {
    if {[string match $pattern [$gate getName]]} {
      set early 1
    }
  }
  if {!$early} continue
  set gate_clock [$gate findITerm CLK]
  set clock [lindex [tree_port [$gate_clock getNet]] 0]
  set pins [gated_clock_pins $gate]
  if {$clock eq "" || ![llength $pins]} {
    error "clock: gate [$gate getName] has no clock port above it or no register behind it"
  }
  for {set raised 0} {$raised < 3} {incr raised} {
    set late [expr {[mean_arrival $pins] - [dict get $register_arrival $clock]}]
    set net [$gate_clock getNet]
    set upper [above $net 1]
    if {$late < $::env(MACRO_CLOCK_LATE) || $upper eq $net || ![raise_gate $gate_clock $upper]} break
  }
  puts [format "clock: %s with %d registers on %s, %.1f ps after the registers, raised %d levels, %.1f ps of slew at the gate" \
    [$gate getName] [llength $pins] [[$gate_clock getNet] getName] \
    [expr {[mean_arrival $pins] - [dict get $register_arrival $clock]}] $raised [gate_slew $gate_clock]]
}

# Move each clock buffer and clock gate that lies more than half a strap pitch from the nearest M5 strap of its
# own row segment to that strap. A row segment that starts at a macro's halo meets its first strap up to 4.6 um
# in, and a leaf buffer there set the worst drop of both rails.
set supply_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend supply_straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {round(2.7 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && !([string match BUF* $master] && [regexp {^(clkbuf|macro_clock_buffer)} [$inst getName]])} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set segment ""
  foreach span $row_spans {
    lassign $span x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set segment $span
      break
    }
  }
  if {$segment eq ""} continue
  lassign $segment x0 y0 x1 y1
  set best ""
  foreach strap $supply_straps {
    lassign $strap strap_x low high
    if {$strap_x < $x0 || $strap_x > $x1 || $y < $low || $y > $high} continue
    if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
      set best $strap_x
    }
  }
  if {$best eq "" || abs($best - $x) <= $reach} continue
  set width [expr {[$box xMax] - [$box xMin]}]
  set left [expr {$best > $x ? $best - $width : $best}]
  $inst setLocation [expr {max($x0, min($x1 - $width, $left))}] [$box yMin]
  incr moved
}
puts "clock: $moved clock buffers and gates moved beside an M5 strap of their row"

# Order the scan chains again by clock leaf, within the same bands
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Read the constraints again now that the tree stands, so that port budgets count from its mean arrival
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock reports
set reports $::env(REPORTS_DIR)
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/4_1_clock_latency_$corner.rpt
  report_clock_skew -scenes $corner -digits 1 > $reports/4_1_clock_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_1_limits.rpt

# Clock arrival at each memory clock pin against the registers that launch into its inputs, and the worst hold
# at those inputs, before routing
set report [open $reports/4_1_macro_clocks.rpt w]
puts $report [format "%-44s %-6s %-5s %-6s %9s %9s %9s" pin clock gated corner "arrival" "skew" "hold"]
foreach entry $::macro_clock_pins {
  lassign $entry name pin clock gate_name
  switch -glob $pin {
    wclk { set inputs [get_pins $name/w*_in*] }
    rclk { set inputs [get_pins $name/r*_in*] }
    default { set inputs [get_pins $name/*_in*] }
  }
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scene $corner -to $inputs -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "clock: no hold path into $name/$pin at $corner"
    }
    set path [lindex $paths 0]
    puts $report [format "%-44s %-6s %-5s %-6s %9.1f %9.1f %9.1f" $name/$pin $clock [expr {$gate_name eq "" ? "no" : "yes"}] \
      $corner [sta::time_sta_ui [$path target_clk_delay]] [sta::time_sta_ui [$path clk_skew]] [sta::time_sta_ui [$path slack]]]
  }
}
close $report

stage_report 4_1_cts
