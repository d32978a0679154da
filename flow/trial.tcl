# Hand-off trial of the block's views

set out $::env(TRIAL_DIR)
set failures 0
set times [open $out/times.txt w]

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# Run a step and keep its wall time
proc step {name body} {
  global times
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "time: %-14s %8.1f s" $name $seconds]
  puts $times [format "%-14s %8.1f" $name $seconds]
  flush $times
}

step read {
  read_lef $::env(TRIAL_TECH_LEF)
  read_lef $::env(TRIAL_BLOCK_LEF)
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster tuxford_sru]
if {$master eq "NULL"} {
  error "trial: $::env(TRIAL_BLOCK_LEF) holds no macro tuxford_sru"
}
set width [$master getWidth]
set height [$master getHeight]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
proc dbu {microns} {
  expr {round($microns * $::dbu)}
}
puts "trial: block [um $width] x [um $height] um"

# Sort the block's pins into signal and supply shapes, with the edge that each lies on
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $rect x0 y0 x1 y1
      set edge {}
      if {$x0 == 0} { lappend edge west }
      if {$x1 == $width} { lappend edge east }
      if {$y0 == 0} { lappend edge south }
      if {$y1 == $height} { lappend edge north }
      set entry [list $name $layer $rect [join $edge -] [$mterm getIoType]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $entry
      } else {
        lappend signal_pins $entry
      }
    }
  }
}
set inside [lsearch -all -inline -exact -index 3 $signal_pins {}]
check [expr {[llength $inside] == 0}] "every signal pin of the abstract lies on one die edge ([llength $signal_pins] pins,\
  [llength $inside] inside)"
puts "trial: [llength $supply_pins] supply pin shapes in the abstract"

# Take the block's track grid of each layer from its pins, which sit on tracks: M4 and M5 from the signal
# pins, M6 and M7 from the strap ends. Each layer's other direction follows the neighbour that runs that way.
set grid {}
foreach layer {M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set offsets {}
  foreach pin [concat $signal_pins $supply_pins] {
    lassign $pin name pin_layer rect
    if {$pin_layer ne $layer} {
      continue
    }
    lassign $rect x0 y0 x1 y1
    set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    lappend offsets [expr {$centre % $pitch}]
  }
  set offsets [lsort -unique -integer $offsets]
  check [expr {[llength $offsets] == 1}] "the pins on $layer lie on one track grid, pitch [um $pitch] offset\
    [join [lmap offset $offsets {um $offset}] {, }] um"
  dict set grid $layer [list $pitch [lindex $offsets 0] $vertical]
}

# M1 and M2 carry no pin of the block and no top wire, and take the technology's own pitch and offset. M3
# carries only crossing ports in the margin and takes the M7 grid. Global route lays gcells of 15 pitches of the
# finest routing grid, so M4 and M5 then give gcells of 0.72 um, 20 to a band pitch.
foreach layer {M1 M2} {
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  dict set grid $layer [list $pitch [expr {[$tech_layer getOffset] % $pitch}] \
    [expr {[$tech_layer getDirection] eq "VERTICAL"}]]
}
dict set grid M3 [concat [lrange [dict get $grid M7] 0 1] 1]
proc grid_of {layer} {
  lassign [dict get $::grid $layer] pitch offset
  list $pitch $offset
}

# Derive the margin. Each rail's ring has an M7 side on the east and west and an M6 side on the north and south,
# all as wide as the widest strap, centred on tracks, one wide-metal spacing off the block and off the die edge.
# The signal pins leave on M4 and M5 straight to the die edge, under the ring, so they need no room of their own.
set straps {}
set file [open $::env(TRIAL_STRAPS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line net layer runs strap_width centre
  lappend straps [list $net $layer [dbu $strap_width] [dbu $centre]]
}
close $file
set ring_width [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set ring_spacing [expr {max([$m6 getSpacing $ring_width $width], [$m7 getSpacing $ring_width $height])}]
set rails {VDD VSS}
puts "trial: rings of [um $ring_width] um at [um $ring_spacing] um spacing, [lindex $rails 0] inside"

# Centre distances from the block edge of the inner and outer ring on one side, from the edge's position in
# block coordinates and the track grid that crosses it
proc ring_distances {edge_position outward pitch offset} {
  global ring_width ring_spacing
  set distances {}
  set least [expr {$ring_spacing + $ring_width / 2}]
  foreach ring {0 1} {
    set target [expr {$edge_position + $outward * $least}]
    if {$outward > 0} {
      set track [expr {$offset + int(ceil(double($target - $offset) / $pitch)) * $pitch}]
    } else {
      set track [expr {$offset + int(floor(double($target - $offset) / $pitch)) * $pitch}]
    }
    lappend distances [expr {abs($track - $edge_position)}]
    set least [expr {abs($track - $edge_position) + $ring_width + $ring_spacing}]
  }
  return $distances
}
lassign [grid_of M7] m7_pitch m7_offset
lassign [grid_of M6] m6_pitch m6_offset
dict set rings west [ring_distances 0 -1 $m7_pitch $m7_offset]
dict set rings east [ring_distances $width 1 $m7_pitch $m7_offset]
dict set rings south [ring_distances 0 -1 $m6_pitch $m6_offset]
dict set rings north [ring_distances $height 1 $m6_pitch $m6_offset]

# The crossing nets end in ports on the north and south die edges. Two M7 line ends side by side on
# neighbouring tracks break the M7 end-of-line keep-out, so every other crossing net has its ports on M5, or on
# M3 where the signal ports leave no free M5 track, and steps up to its M7 track between the die edge and the
# ring, clear of its neighbours' line ends. That takes the die-edge port and three M6 tracks.
set port_reach [expr {4 * $m6_pitch}]
set needed 0
dict for {side distances} $rings {
  set reach [expr {[lindex $distances 1] + $ring_width / 2 + $ring_spacing}]
  if {$side in {north south}} {
    incr reach $port_reach
  }
  puts "trial: $side side needs [um $reach] um (ring centres [join [lmap distance $distances {um $distance}] { and }] um out)"
  set needed [expr {max($needed, $reach)}]
}

# Round the margin up to a whole step of every track grid and of the gcells, so that the block's grids fall on the
# top's and every band starts on a gcell edge
proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set unit 1
set finest {}
foreach layer [dict keys $grid] {
  set pitch [lindex [dict get $grid $layer] 0]
  set unit [expr {$unit * $pitch / [gcd $unit $pitch]}]
  if {$layer ni {M1 M2}} {
    lappend finest $pitch
  }
}
set gcell [expr {15 * [tcl::mathfunc::min {*}$finest]}]
set unit [expr {$unit * $gcell / [gcd $unit $gcell]}]
set extra [dbu [expr {[info exists ::env(TRIAL_EXTRA_MARGIN)] ? $::env(TRIAL_EXTRA_MARGIN) : 0}]]
set margin [expr {int(ceil(double($needed + $extra) / $unit)) * $unit}]
set side [expr {int(ceil(double($needed) / $unit)) * $unit}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts "trial: margin [um $margin] um on every side ([um $needed] um for the ring, [um $extra] um added,\
  rounded up to [um $unit] um for the track grids and the [um $gcell] um gcells), die [um $die_width] x [um $die_height] um"

# Netlist: the block and one top port for each of its signal pins, buses kept whole
set buses {}
foreach pin $signal_pins {
  lassign $pin name layer rect edge direction
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set netlist [open $out/top.v w]
puts $netlist "// Written by flow/trial.tcl from [file tail $::env(TRIAL_BLOCK_LEF)]"
puts $netlist "module trial_top ([join [lsort [dict keys $buses]] {, }]);"
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $netlist "  [string tolower [dict get $directions $bus]] $range$bus;"
}
puts $netlist "  tuxford_sru u_block ([join [lmap bus [lsort [dict keys $buses]] {format ".%s(%s)" $bus $bus}] {, }]);"
puts $netlist "endmodule"
close $netlist

step netlist {
  read_verilog $out/top.v
  link_design trial_top
}
set block [ord::get_db_block]
set instance [$block findInst u_block]
set joined 0
foreach iterm [$instance getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getName] eq [[$iterm getMTerm] getName]} {
    incr joined
  }
}
check [expr {$joined == [llength $signal_pins]}] "$joined of [llength $signal_pins] block signal pins join the top port of\
  their own name"

# Die, and the block fixed in R0 at the margin
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
$instance setOrient R0
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

# Tracks of the top from the die corner, so that they continue the block's
foreach {layer cross} {M1 M2 M2 M1 M3 M4 M4 M5 M5 M4 M6 M7 M7 M6} {
  lassign [dict get $grid $layer] pitch offset vertical
  lassign [dict get $grid $cross] cross_pitch cross_offset
  set tracks [odb::dbTrackGrid_create $block [$tech findLayer $layer]]
  set along [expr {$vertical ? $die_width : $die_height}]
  set across [expr {$vertical ? $die_height : $die_width}]
  set main [list $offset [expr {($along - $offset) / $pitch + 1}] $pitch]
  set other [list $cross_offset [expr {($across - $cross_offset) / $cross_pitch + 1}] $cross_pitch]
  if {$vertical} {
    $tracks addGridPatternX {*}$main
    $tracks addGridPatternY {*}$other
  } else {
    $tracks addGridPatternY {*}$main
    $tracks addGridPatternX {*}$other
  }
}

# Place a port of a top net
proc add_port {bterm layer x0 y0 x1 y1} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

# Pin nets: each port on the die edge beside its block pin, on the pin's layer and with its shape
foreach pin $signal_pins {
  lassign $pin name layer rect edge
  lassign $rect x0 y0 x1 y1
  set x0 [expr {$x0 + $margin}]
  set x1 [expr {$x1 + $margin}]
  set y0 [expr {$y0 + $margin}]
  set y1 [expr {$y1 + $margin}]
  switch $edge {
    west { set x1 [expr {$x1 - $x0}]; set x0 0 }
    east { set x0 [expr {$die_width - ($x1 - $x0)}]; set x1 $die_width }
    south { set y1 [expr {$y1 - $y0}]; set y0 0 }
    north { set y0 [expr {$die_height - ($y1 - $y0)}]; set y1 $die_height }
  }
  add_port [$block findBTerm $name] $layer $x0 $y0 $x1 $y1
}

# Crossing nets, one on every top M7 track wholly inside a reserved band, bands counted from the block's west
# edge and cut by its east edge
set band_width [dbu $::env(BAND_WIDTH)]
set band_pitch [dbu $::env(BAND_PITCH)]
set wire_width [$m7 getWidth]
set port_length [expr {2 * $m7_pitch}]
set bands {}
set crossings 0

# M5 ports keep a free M5 track on each side, apart from the signal ports and from each other. A port in
# another gcell column than its M7 track would take a track of that column in global route, so each port stays
# in its track's column. M3 ports sit on the M7 track itself.
lassign [grid_of M5] m5_pitch m5_offset
set m5_taken {north {} south {}}
foreach pin $signal_pins {
  lassign $pin name layer rect edge
  if {$layer eq "M5" && $edge in {north south}} {
    lassign $rect x0 y0 x1 y1
    dict lappend m5_taken $edge [expr {$margin + ($x0 + $x1) / 2}]
  }
}
proc port_track {edge x} {
  global m5_taken m5_pitch m5_offset gcell
  set column [expr {$x / $gcell}]
  set nearest [expr {$m5_offset + round(double($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
  foreach step {0 1 -1} {
    set track [expr {$nearest + $step * $m5_pitch}]
    if {$track / $gcell != $column} {
      continue
    }
    set free 1
    foreach used [dict get $m5_taken $edge] {
      if {abs($used - $track) < 2 * $m5_pitch} {
        set free 0
        break
      }
    }
    if {$free} {
      dict lappend m5_taken $edge $track
      return [list M5 $track]
    }
  }
  return [list M3 $x]
}
set lower_port_length 84
set m3_ports 0
for {set band 0} {$band * $band_pitch < $width} {incr band} {
  set left [expr {$margin + $band * $band_pitch}]
  set right [expr {$margin + min($band * $band_pitch + $band_width, $width)}]
  set nets {}
  set first [expr {int(ceil(double($left + $wire_width / 2 - $m7_offset) / $m7_pitch))}]
  for {set track $first} {$m7_offset + $track * $m7_pitch + $wire_width / 2 <= $right} {incr track} {
    set x [expr {$m7_offset + $track * $m7_pitch}]
    set name "band${band}_track[llength $nets]"
    set net [odb::dbNet_create $block $name]
    set north [odb::dbBTerm_create $net ${name}_north]
    $north setIoType INPUT
    set south [odb::dbBTerm_create $net ${name}_south]
    $south setIoType OUTPUT
    if {[llength $nets] % 2 == 0} {
      add_port $north M7 [expr {$x - $wire_width / 2}] [expr {$die_height - $port_length}] [expr {$x + $wire_width / 2}] $die_height
      add_port $south M7 [expr {$x - $wire_width / 2}] 0 [expr {$x + $wire_width / 2}] $port_length
    } else {
      foreach bterm [list $north $south] edge {north south} {
        lassign [port_track $edge $x] port_layer port_x
        set half_width [expr {[[$tech findLayer $port_layer] getWidth] / 2}]
        set y0 [expr {$edge eq "north" ? $die_height - $lower_port_length : 0}]
        add_port $bterm $port_layer [expr {$port_x - $half_width}] $y0 [expr {$port_x + $half_width}] [expr {$y0 + $lower_port_length}]
        if {$port_layer eq "M3"} {
          incr m3_ports
        }
      }
    }
    lappend nets $name
  }
  lappend bands [list $band $left $right $nets]
  incr crossings [llength $nets]
  puts "trial: band $band from [um [expr {$left - $margin}]] to [um [expr {$right - $margin}]] um holds [llength $nets] top tracks"
}
puts "trial: [llength $bands] bands, $crossings crossing nets"

# Block top M7 between the bands over the block, as the integration notes ask, one wide-metal spacing clear of
# the outermost band tracks, so that no crossing net can leave its band there
set m7_spacing [$m7 getSpacing $ring_width $height]
set open_from $margin
set gaps 0
foreach entry $bands {
  lassign $entry band left right nets
  set first_edge [expr {$m7_offset + int(ceil(double($left + $wire_width / 2 - $m7_offset) / $m7_pitch)) * $m7_pitch - $wire_width / 2}]
  set last_edge [expr {$m7_offset + int(floor(double($right - $wire_width / 2 - $m7_offset) / $m7_pitch)) * $m7_pitch + $wire_width / 2}]
  if {$first_edge - $m7_spacing > $open_from} {
    odb::dbObstruction_create $block $m7 $open_from $margin [expr {$first_edge - $m7_spacing}] [expr {$margin + $height}]
    incr gaps
  }
  set open_from [expr {$last_edge + $m7_spacing}]
}
if {$open_from < $margin + $width} {
  odb::dbObstruction_create $block $m7 $open_from $margin [expr {$margin + $width}] [expr {$margin + $height}]
  incr gaps
}
puts "trial: $gaps M7 blockages between the bands over the block"

# Block the vertical layers beside the block across the margin that the ring needs, so that no crossing net runs
# down a side margin in place of its band. Only a margin added beyond that leaves room to go round the block.
foreach layer {M3 M5 M7} {
  set west [expr {$layer eq "M7" ? $margin - $m7_spacing : $margin}]
  set east [expr {$layer eq "M7" ? max($open_from, $margin + $width) : $margin + $width}]
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$margin - $side}] $margin $west [expr {$margin + $height}]
  odb::dbObstruction_create $block [$tech findLayer $layer] $east $margin [expr {$margin + $width + $side}] [expr {$margin + $height}]
}
puts "trial: M3, M5 and M7 blocked beside the block [um $side] um out, [um [expr {$margin - $side}]] um open beyond"
puts "trial: $m3_ports crossing ports on M3, where the signal ports leave no free M5 track"

# Supply nets on the block's supply pins
foreach rail $rails type {POWER GROUND} {
  set net [odb::dbNet_create $block $rail]
  $net setSpecial
  $net setSigType $type
  [$instance findITerm $rail] connect $net
  dict set supply_wires $rail [odb::dbSWire_create $net ROUTED]
}

# V6 arrays of a given size, with the cuts spread to 0.078 um so that they keep the deck's 0.045 um spacing
set vias {}
proc via6 {via_width via_height} {
  global vias block tech
  set key ${via_width}x${via_height}
  if {[dict exists $vias $key]} {
    return [dict get $vias $key]
  }
  set via [odb::dbVia_create $block trial_via6_$key]
  set cut [$tech findLayer V6]
  set cut_size [dbu 0.032]
  set cut_pitch [dbu 0.078]
  set enclosure [dbu 0.011]
  odb::dbBox_create $via [$tech findLayer M6] [expr {-$via_width / 2}] [expr {-$via_height / 2}] [expr {$via_width / 2}] [expr {$via_height / 2}]
  odb::dbBox_create $via [$tech findLayer M7] [expr {-$via_width / 2}] [expr {-$via_height / 2}] [expr {$via_width / 2}] [expr {$via_height / 2}]
  set columns [expr {($via_width - 2 * $enclosure - $cut_size) / $cut_pitch + 1}]
  set rows [expr {($via_height - 2 * $enclosure - $cut_size) / $cut_pitch + 1}]
  set x_start [expr {-(($columns - 1) * $cut_pitch + $cut_size) / 2}]
  set y_start [expr {-(($rows - 1) * $cut_pitch + $cut_size) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x_start + $column * $cut_pitch}]
      set y [expr {$y_start + $row * $cut_pitch}]
      odb::dbBox_create $via $cut $x $y [expr {$x + $cut_size}] [expr {$y + $cut_size}]
    }
  }
  dict set vias $key $via
  return $via
}

# Rings: the inner rail first, each ring's sides on its centres, joined at the corners
set half [expr {$ring_width / 2}]
foreach rail $rails ring {0 1} {
  set wire [dict get $supply_wires $rail]
  set west [expr {$margin - [lindex [dict get $rings west] $ring]}]
  set east [expr {$margin + $width + [lindex [dict get $rings east] $ring]}]
  set south [expr {$margin - [lindex [dict get $rings south] $ring]}]
  set north [expr {$margin + $height + [lindex [dict get $rings north] $ring]}]
  dict set ring_centres $rail [list $west $south $east $north]
  foreach x [list $west $east] {
    odb::dbSBox_create $wire $m7 [expr {$x - $half}] [expr {$south - $half}] [expr {$x + $half}] [expr {$north + $half}] RING
  }
  foreach y [list $south $north] {
    odb::dbSBox_create $wire $m6 [expr {$west - $half}] [expr {$y - $half}] [expr {$east + $half}] [expr {$y + $half}] RING
    foreach x [list $west $east] {
      odb::dbSBox_create $wire [via6 $ring_width $ring_width] $x $y RING
    }
  }
}

# Straps from the ring to each strap end of the straps table, as wide as the strap, ending on the block edge
foreach strap $straps {
  lassign $strap rail layer strap_width centre
  set wire [dict get $supply_wires $rail]
  lassign [dict get $ring_centres $rail] west south east north
  set low [expr {$centre - $strap_width / 2}]
  set high [expr {$centre + $strap_width / 2}]
  if {$layer eq "M7"} {
    set x [expr {$margin + $centre}]
    set via [via6 $strap_width $ring_width]
    odb::dbSBox_create $wire $m7 [expr {$margin + $low}] [expr {$margin + $height}] [expr {$margin + $high}] [expr {$north + $half}] STRIPE
    odb::dbSBox_create $wire $via $x $north STRIPE
    odb::dbSBox_create $wire $m7 [expr {$margin + $low}] [expr {$south - $half}] [expr {$margin + $high}] $margin STRIPE
    odb::dbSBox_create $wire $via $x $south STRIPE
  } else {
    set y [expr {$margin + $centre}]
    set via [via6 $ring_width $strap_width]
    odb::dbSBox_create $wire $m6 [expr {$west - $half}] [expr {$margin + $low}] $margin [expr {$margin + $high}] STRIPE
    odb::dbSBox_create $wire $via $west $y STRIPE
    odb::dbSBox_create $wire $m6 [expr {$margin + $width}] [expr {$margin + $low}] [expr {$east + $half}] [expr {$margin + $high}] STRIPE
    odb::dbSBox_create $wire $via $east $y STRIPE
  }
}
write_def $out/floorplan.def

# Supply check: every supply pin shape of the abstract touched by top metal of its own net and of no other
set touched 0
set missed {}
set shorted {}
foreach pin $supply_pins {
  lassign $pin rail layer rect edge
  lassign $rect x0 y0 x1 y1
  set x0 [expr {$x0 + $margin}]
  set x1 [expr {$x1 + $margin}]
  set y0 [expr {$y0 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set nets {}
  foreach other $rails {
    foreach box [[dict get $supply_wires $other] getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set low_x [expr {max($x0, [$box xMin])}]
      set high_x [expr {min($x1, [$box xMax])}]
      set low_y [expr {max($y0, [$box yMin])}]
      set high_y [expr {min($y1, [$box yMax])}]
      if {$low_x <= $high_x && $low_y <= $high_y && ($high_x > $low_x || $high_y > $low_y)} {
        lappend nets $other
      }
    }
  }
  set where "$rail $layer [um $x0] [um $y0] [um $x1] [um $y1] ($edge)"
  if {$rail in $nets} {
    incr touched
  } else {
    lappend missed $where
  }
  if {[llength [lsearch -all -inline -not -exact $nets $rail]]} {
    lappend shorted $where
  }
}
set supply_count [llength $supply_pins]
check [expr {$supply_count > 0 && $touched == $supply_count}] "supply pins: $touched of $supply_count touched by top metal of\
  their own net[expr {[llength $missed] ? ", missed [join [lrange $missed 0 4] {; }]" : ""}]"
check [expr {[llength $shorted] == 0}] "supply pins: [llength $shorted] touched by the other rail's metal[expr {[llength $shorted] ? ": [join [lrange $shorted 0 4] {; }]" : ""}]"

# Route every signal net on M3 to M7
set_thread_count $::env(TRIAL_THREADS)
set_routing_layers -signal M3-M7

# Global route keeps the crossing nets on M7, apart from the ways into their ports, and runs exactly one round
# against overflow. Its first pass moves one net of each band's first gcell column into the blocked column west of
# the band, although the band column keeps a free track, and one round puts it back. With two rounds or more the
# first of them already drives crossing nets off their bands. Detailed route takes the crossing nets without the
# layer limit, so that the odd ones can step up from their ports.
set crossing_nets [concat {*}[lmap entry $bands {lindex $entry 3}]]
set_net_routing -layers M7 $crossing_nets

file delete -force $out/congestion.rpt
step global_route {
  with_output_to_variable global_log {
    global_route -allow_congestion -congestion_iterations 1 -verbose -congestion_report_file $out/congestion.rpt
  }
}
puts $global_log

# Gcells as the crossing ports were placed for
set gcells [$block getGCellGrid]
set columns [expr {$gcells eq "NULL" ? {} : [$gcells getGridX]}]
set steps [lsort -unique -integer [lmap low [lrange $columns 0 end-1] high [lrange $columns 1 end] {expr {$high - $low}}]]
check [expr {[lindex $columns 0] == 0 && [lindex $steps 0] == $gcell}] "global route: gcell columns from\
  [um [lindex $columns 0]] um every [join [lmap value $steps {um $value}] {, }] um, as the margin and the crossing\
  ports assume ([um $gcell] um)"

# Overflow of each layer from the final congestion table
set overflow {}
set table [string range $global_log [string last "Final congestion report" $global_log] end]
foreach line [split $table \n] {
  if {[regexp {^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer horizontal vertical total]} {
    dict set overflow $layer $total
  }
}
foreach layer {M3 M4 M5 M6 M7} {
  if {![dict exists $overflow $layer]} {
    check 0 "global route: no overflow figure for $layer in the final congestion table"
  } else {
    check [expr {[dict get $overflow $layer] == 0}] "global route: [dict get $overflow $layer] gcell edges overflow on $layer"
  }
}

set_net_routing -reset $crossing_nets
# Columns of the vertical overflow, from the congestion report, against the bands
if {[file exists $out/congestion.rpt]} {
  set file [open $out/congestion.rpt]
  set text [read $file]
  close $file
  set over_columns {}
  foreach {all capacity usage x0 x1} [regexp -all -inline {violation type: Vertical congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+)[^\n]*\s+bbox = \(([\d.]+), [\d.]+\) - \(([\d.]+),} $text] {
    if {$usage > $capacity} {
      dict incr over_columns "$x0 $x1"
    }
  }
  dict for {column count} $over_columns {
    lassign $column x0 x1
    set where {}
    foreach entry $bands {
      lassign $entry band left right
      if {[dbu $x1] > $left && [dbu $x0] < $right} {
        lappend where "band $band"
      } elseif {[dbu $x1] <= $left && $left - [dbu $x1] < $gcell} {
        lappend where "west of band $band"
      } elseif {[dbu $x0] >= $right && [dbu $x0] - $right < $gcell} {
        lappend where "east of band $band"
      }
    }
    puts "trial: vertical overflow in the gcell column from $x0 to $x1 um, $count edges, [expr {[llength $where] ? [join $where {, }] : "away from the bands"}]"
  }
}

step detailed_route {
  detailed_route -output_drc $out/drc.rpt -no_timing -verbose 1
}
set violations [detailed_route_num_drvs]
check [expr {$violations == 0}] "detailed route: $violations violations"
set faults [check_wiring]
check [expr {$faults == 0}] "detailed route: $faults opens, dead ends or loops in the wiring"
write_def $out/top.def
write_verilog $out/trial_top.v

# Tracks as laid, since the router may move tracks
foreach layer {M4 M5 M6 M7} {
  lassign [dict get $grid $layer] pitch offset vertical
  set tracks [$block findTrackGrid [$tech findLayer $layer]]
  set lines [expr {$vertical ? [$tracks getGridX] : [$tracks getGridY]}]
  set along [expr {$vertical ? $die_width : $die_height}]
  set steps [lsort -unique -integer [lmap low [lrange $lines 0 end-1] high [lrange $lines 1 end] {expr {$high - $low}}]]
  check [expr {[lindex $lines 0] == $offset && $steps eq $pitch && [llength $lines] == ($along - $offset) / $pitch + 1}] \
    "$layer tracks after routing from [um [lindex $lines 0]] um every [join [lmap value $steps {um $value}] {, }] um, [llength $lines] of them"
}

# Nets with a violation on M7 beside the block, from the router's report
set marked {}
if {$violations > 0} {
  if {![file exists $out/drc.rpt]} {
    check 0 "detailed route: no violation report to tell which nets the violations touch"
  } else {
    set file [open $out/drc.rpt]
    set text [read $file]
    close $file
    foreach {all sources y0 y1 layer} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \([\d.]+, ([\d.]+)\) - \([\d.]+, ([\d.]+)\) on Layer (\w+)} $text] {
      if {$layer eq "M7" && [dbu $y1] >= $margin && [dbu $y0] <= $margin + $height} {
        foreach source $sources {
          if {[string match net:* $source]} {
            dict set marked [string range $source 4 end] 1
          }
        }
      }
    }
  }
}

# Crossing check: per band, the nets that cross the block as one straight M7 run from its south to its north edge,
# with no violation on M7 beside the block
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set block_south $margin
set block_north [expr {$margin + $height}]
set report [open $out/bands.txt w]
set straight_total 0
foreach entry $bands {
  lassign $entry band left right nets
  set straight 0
  set faulty 0
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set runs {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$shape xMin] < $left || [$shape xMax] > $right || [$shape getDX] >= [$shape getDY]} {
        continue
      }
      dict lappend runs "[$shape xMin] [$shape xMax]" [list [$shape yMin] [$shape yMax]]
    }
    set crosses 0
    dict for {column spans} $runs {
      set reach -1
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$reach < 0 || $low > $reach} {
          if {$reach >= $block_north && $start <= $block_south} {
            set crosses 1
          }
          set start $low
        }
        set reach [expr {max($reach, $high)}]
      }
      if {$reach >= $block_north && $start <= $block_south} {
        set crosses 1
      }
    }
    if {$crosses && [dict exists $marked $name]} {
      incr faulty
    } else {
      incr straight $crosses
    }
  }
  incr straight_total $straight
  puts $report "$band [um [expr {$left - $margin}]] [um [expr {$right - $margin}]] [llength $nets] $straight $faulty"
  check [expr {[llength $nets] > 0 && $straight == [llength $nets]}] "band $band: $straight of [llength $nets] crossing nets run\
    straight over the block on M7[expr {$faulty ? ", $faulty more with a violation" : ""}]"
}
close $report
puts "trial: $straight_total of $crossings crossing nets run straight over the block"

# Record of the run
set summary [open $out/summary.txt w]
puts $summary "block [file normalize $::env(TRIAL_BLOCK_LEF)]"
puts $summary "margin [um $margin]"
puts $summary "die [um $die_width] [um $die_height]"
puts $summary "overflow [join [lmap layer {M3 M4 M5 M6 M7} {expr {[dict exists $overflow $layer] ? "$layer=[dict get $overflow $layer]" : "$layer=?"}}]]"
puts $summary "violations $violations"
puts $summary "wiring_faults $faults"
puts $summary "supply_pins $touched $supply_count"
puts $summary "crossing $straight_total $crossings"
puts $summary "failures $failures"
close $summary
close $times

if {$failures} {
  puts "trial: $failures checks failed"
  exit 1
}
puts "trial: every check passed"
