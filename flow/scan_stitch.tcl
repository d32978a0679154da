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

# Once the clock tree stands, the chains are ordered again leaf by leaf, so that few shift paths run between
# leaves and need hold buffers. The scan_en tree is then kept as it stands.
set after_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Take down an earlier scan_en tree, so that it can be built again for the present placement
set port_net [[$block findBTerm scan_en] getNet]
set old_tree [lmap inst [$block getInsts] {
  if {!$after_tree && [string match scan_en_tree_* [$inst getName]]} { set inst } else continue
}]
foreach buffer $old_tree {
  $buffer setDoNotTouch 0
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_en_tree_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
}
foreach buffer $old_tree {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
if {[llength $old_tree]} {
  puts "scan: [llength $old_tree] buffers of the earlier scan_en tree removed"
}

# Cut a list into parts whose sizes differ by one at most
proc cut_into {items count} {
  set total [llength $items]
  set parts {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($total * ($part + 1)) / $count}]
    lappend parts [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

proc by_coordinate {flops axis} {
  set keyed [lmap inst $flops { list [lindex [$inst getLocation] $axis] $inst }]
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

# Group a flop by its clock leaf once the tree stands, else by itself
proc group_of {inst after_tree} {
  if {$after_tree} {
    return [[[$inst findITerm CLK] getNet] getName]
  }
  $inst getName
}

# Shorten a chain by 2-opt moves between nearby links, with its two ends kept in place. A link between
# groups costs a penalty on top of its length.
proc untangle {flops groups penalty {window 40} {passes 8}} {
  set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $flops { lindex [$inst getLocation] 1 }]
  set count [llength $flops]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set ag [lindex $groups $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set bg [lindex $groups $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by) + ($ag ne $bg ? $penalty : 0)}]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set cg [lindex $groups $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        set dg [lindex $groups $j+1]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) + ($cg ne $dg ? $penalty : 0)
                        - abs($ax - $cx) - abs($ay - $cy) - ($ag ne $cg ? $penalty : 0)
                        - abs($bx - $dx) - abs($by - $dy) - ($bg ne $dg ? $penalty : 0)}]
        if {$gain > 0} {
          set first [expr {$i + 1}]
          foreach list {flops xs ys groups} {
            set $list [lreplace [set $list] $first $j {*}[lreverse [lrange [set $list] $first $j]]]
          }
          set bx $cx
          set by $cy
          set bg $cg
          set ab [expr {abs($ax - $bx) + abs($ay - $by) + ($ag ne $bg ? $penalty : 0)}]
          incr improved
        }
      }
    }
    if {!$improved} break
  }
  return $flops
}

# Split the flops of one clock into horizontal bands of equal count, one a chain. Each band is run as a
# serpentine of an even number of strips that starts and ends at the east edge, where the scan ports are.
# The serpentine goes group by group, each group at its centre.
proc serpentine_bands {flops count after_tree penalty} {
  set chains {}
  foreach band [cut_into [by_coordinate $flops 1] $count] {
    set xs [lmap inst $band { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $band { lindex [$inst getLocation] 1 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]

    # Strips trade the walk along x against the zigzag across each strip, about a third of its height
    set strips [expr {max(2, 2 * round(sqrt([llength $band] * $height / (3.0 * $width)) / 2))}]
    set members {}
    foreach inst $band {
      dict lappend members [group_of $inst $after_tree] $inst
    }
    set units {}
    dict for {group insts} $members {
      set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / [llength $insts]}]
      set y [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 1 }]] / [llength $insts]}]
      lappend units [list $x $y $insts]
    }
    set chain {}
    set index 0
    foreach strip [cut_into [lsort -integer -index 1 $units] $strips] {
      set order [expr {$index % 2 ? "-increasing" : "-decreasing"}]
      foreach unit [lsort -integer $order -index 0 $strip] {
        lappend chain {*}[lmap entry [lsort -integer $order -index 0 [lmap inst [lindex $unit 2] {
          list [lindex [$inst getLocation] 0] $inst
        }]] { lindex $entry 1 }]
      }
      incr index
    }
    lappend chains [untangle $chain [lmap inst $chain { group_of $inst $after_tree }] $penalty]
  }
  return $chains
}

# Give the bands to the chains in the order of their ports up the east edge, once the pins are placed
proc port_height {block name} {
  set bterm [$block findBTerm $name]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return ""
  }
  set box [$bterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
proc chains_by_port {block numbers} {
  set keyed {}
  foreach chain $numbers {
    set heights [lmap name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] { port_height $block $name }]
    if {"" in $heights} {
      return $numbers
    }
    lappend keyed [list [tcl::mathop::+ {*}$heights] $chain]
  }
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}
set core_numbers {}
set fabric_numbers {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend [expr {$chain < $core_chains ? "core_numbers" : "fabric_numbers"}] $chain
}
set groups {}
set penalty [expr {20 * $dbu}]
foreach chain [chains_by_port $block $core_numbers] flops [serpentine_bands $core_flops $core_chains $after_tree $penalty] {
  dict set groups $chain $flops
}
foreach chain [chains_by_port $block $fabric_numbers] flops [serpentine_bands $fabric_flops $fabric_chains $after_tree $penalty] {
  dict set groups $chain $flops
}

# Follow a scan_in port through the input buffer that the flow may have put on it
proc past_port_buffer {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[lindex $loads 0] findITerm Y]
  }
  return ""
}

# Stitch each chain from its scan_in port to a buffer on its scan_out port
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set scan_buffers {}
set old_nets {}
set total_length 0
set total_crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [dict get $groups $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set output [past_port_buffer $previous]] ne ""} {
    set previous [$output getNet]
  }
  set length 0
  set crossings 0
  set last_location ""
  set last_group ""
  foreach inst $flops {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL" && $old ne $previous} {
      dict set old_nets [$old getName] 1
    }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    if {$last_location ne ""} {
      set length [expr {$length + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
    }
    set last_location $location
    set group [group_of $inst $after_tree]
    if {$last_group ne "" && $group ne $last_group} {
      incr crossings
    }
    set last_group $group
  }

  # Free the scan_out port from its tie on the first stitch, and reuse its buffer on a later one
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out [$block findInst "scan_out_buffer_$chain"]
  if {$out eq "NULL"} {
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
    [$out findITerm Y] connect $port_net
  } else {
    $out setDoNotTouch 0
    set old [[$out findITerm A] getNet]
    if {$old ne "NULL" && $old ne $previous} {
      dict set old_nets [$old getName] 1
    }
    [$out findITerm A] disconnect
  }
  [$out findITerm A] connect $previous
  lassign [[lindex $flops end] getLocation] x y
  $out setLocation $x $y
  $out setPlacementStatus PLACED
  lappend scan_buffers $out

  set clock [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
  set total_length [expr {$total_length + $length}]
  set total_crossings [expr {$total_crossings + $crossings}]
  puts $report [format "%2d %-10s %5d flops %7.0f um %5d links between groups  %s .. %s" $chain $clock [llength $flops] \
    [expr {double($length) / $dbu}] $crossings [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan: $chains chains stitched, [format %.0f [expr {double($total_length) / $dbu}]] um from flop to flop"
if {$after_tree} {
  puts "scan: $total_crossings links between clock leaves"
}

# Remove buffers that fed only the earlier chain order and now drive nothing
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend pending [$input getName]
    }
  }
}
if {$removed} {
  puts "scan: $removed buffers left without loads by the new order removed"
}

# Build the scan_en tree, splitting the sinks by location into groups of at most 24 with a buffer each,
# up to a single root buffer at the port
if {!$after_tree} {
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
  while {[llength $sinks] > 1} {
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
}

# Connect the new buffers to the grid, then keep later repair from taking the tree apart
global_connect
foreach buffer $scan_buffers {
  $buffer setDoNotTouch 1
}
