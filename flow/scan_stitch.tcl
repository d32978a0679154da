# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set fabric_chains $::env(FABRIC_SCAN_CHAINS)
set core_chains [expr {$chains - $fabric_chains}]

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          break
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock
set core_flops {}
set fabric_flops {}
set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {[string match SDFL* $master]} {
    error "scan: [$inst getName] is a falling-edge flop, which the chains do not order"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [clock_port $clock_net]
  }
  switch -- [dict get $roots $key] {
    core_clk { lappend core_flops $inst }
    fabric_clk { lappend fabric_flops $inst }
    default { error "scan: [$inst getName] takes no clock from core_clk or fabric_clk" }
  }
}
puts "scan: [llength $core_flops] flops on core_clk, [llength $fabric_flops] on fabric_clk"

# Order flops along a serpentine of horizontal strips, then cut the order into balanced chains
set strip [expr {round(5.4 * $dbu)}]
proc cut_into {flops count} {
  set total [llength $flops]
  set parts {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($total * ($part + 1)) / $count}]
    lappend parts [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}
proc order {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -command {apply {{a b} {
    set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$by_row} { return $by_row }
    expr {[lindex $a 1] - [lindex $b 1]}
  }}} $keyed] { lindex $entry 2 }
}
set groups [concat [cut_into [order $core_flops $strip] $core_chains] [cut_into [order $fabric_flops $strip] $fabric_chains]]

# Stitch each chain from its scan_in port to a buffer on its scan_out port
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set scan_buffers {}
set chain 0
foreach flops $groups {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Free the scan_out port from its tie and drive it from the last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set input_nets [lmap pin [$old getITerms] { if {[$pin isInputSignal]} { $pin getNet } else continue }]
      odb::dbInst_destroy $old
      foreach net $input_nets {
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set out [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out findITerm A] connect $previous
  [$out findITerm Y] connect $port_net
  lassign [[lindex $flops end] getLocation] x y
  $out setLocation $x $y
  $out setPlacementStatus PLACED
  lappend scan_buffers $out

  set clock [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
  puts $report [format "%2d %-10s %5d  %s .. %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report

# Build the scan_en tree, splitting the sinks by location into groups of at most 24 with a buffer each
set fanout 24
set enable_master [$db findMaster BUFx4_ASAP7_75t_L]
set port_net [[$block findBTerm scan_en] getNet]
set sinks [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}
proc bisect {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex [location $item] 0 }]
  set ys [lmap item $items { lindex [location $item] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap item $items { list [lindex [location $item] $axis] $item }]]
  set half [expr {[llength $keyed] / 2}]
  concat [bisect [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }] $fanout] \
         [bisect [lmap entry [lrange $keyed $half end] { lindex $entry 1 }] $fanout]
}
set level 0
while {[llength $sinks] > $fanout} {
  set next {}
  set index 0
  foreach group [bisect $sinks $fanout] {
    set name "scan_en_tree_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set tree_buffer [odb::dbInst_create $block $enable_master "${name}_buffer"]
    set xs [lmap iterm $group { lindex [location $iterm] 0 }]
    set ys [lmap iterm $group { lindex [location $iterm] 1 }]
    $tree_buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $tree_buffer setPlacementStatus PLACED
    lappend scan_buffers $tree_buffer
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$tree_buffer findITerm Y] connect $net
    [$tree_buffer findITerm A] connect $port_net
    lappend next [$tree_buffer findITerm A]
    incr index
  }
  puts "scan: scan_en tree level $level, $index buffers"
  set sinks $next
  incr level
}

# Connect the new buffers to the grid, then keep later repair from taking the tree apart
global_connect
foreach buffer $scan_buffers {
  $buffer setDoNotTouch 1
}

write_def $::env(RESULTS_DIR)/3_1_place_gp_skip_io.def
