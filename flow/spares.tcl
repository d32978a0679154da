# Spare gates

# The kit has no multiplexer cell, so AO22 with a spare inverter on the select stands for one
set spare_template {
  INVx1_ASAP7_75t_L 4 INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3
  AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties_per_cluster 4
set spare_share 0.01
set spare_grid {10 7}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Measure the logic area and one cluster's area
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^TAPCELL} [$master getName]]} continue
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cluster_area 0.0
foreach {name count} [concat $spare_template [list $spare_tie $spare_ties_per_cluster]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  set cluster_area [expr {$cluster_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set wanted [expr {int(ceil($spare_share * $logic_area / $cluster_area))}]

# Keep-outs: macros with a margin, the rows beside the register files, and the south channel under the tile RAMs
set core [$block getCoreArea]
set keep_out {}
set channel_top [microns [$core yMax]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  lappend keep_out [list [expr {$x0 - 4}] [expr {$y0 - 4}] [expr {$x1 + 4}] [expr {$y1 + 4}]]
  if {[string match fakeregfile* [$master getName]]} {
    lappend keep_out [list [expr {$x0 - 20}] [expr {$y0 - 6}] [expr {$x1 + 20}] [expr {$y1 + 6}]]
  }
  if {[string match fakeram_256x64 [$master getName]]} {
    set channel_top [expr {min($channel_top, $y0)}]
  }
}
lappend keep_out [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] $channel_top]

# Candidate places on a grid over the core
lassign $spare_grid columns rows
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x0}]
set core_height [expr {[microns [$core yMax]] - $core_y0}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $core_width / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * $core_height / $rows}]
    set free 1
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend places [list $x $y]
    }
  }
}
if {[llength $places] < $wanted} {
  error "spares: [llength $places] free places for $wanted clusters"
}

# Take the clusters evenly from the free places
set chosen {}
for {set index 0} {$index < $wanted} {incr index} {
  lappend chosen [lindex $places [expr {int($index * [llength $places] / double($wanted))}]]
}

# Create each cluster: ties first, then the gates with every input on a tie
set spares {}
set spare_area 0.0
set cluster 0
foreach place $chosen {
  lassign $place x y
  set origin_x [expr {round($x * $dbu)}]
  set origin_y [expr {round($y * $dbu)}]
  set ties {}
  for {set index 0} {$index < $spare_ties_per_cluster} {incr index} {
    set name [format "spare_%02d_tie%d" $cluster $index]
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie] $name]
    set net [odb::dbNet_create $block [format "spare_%02d_low%d" $cluster $index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    lappend ties $net
  }
  set number 0
  set pin 0
  foreach {name count} $spare_template {
    set master [$db findMaster $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [format "spare_%02d_%02d" $cluster $number]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties [expr {$pin % [llength $ties]}]]
          incr pin
        }
      }
      $inst setLocation $origin_x $origin_y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      incr number
    }
  }
  incr cluster
}
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  $inst setDoNotTouch 1
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of logic" \
  $cluster [llength $spares] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
