# Pins of the 1,039.5 MHz grade

# Both grades drop into the same place in the SoC, so every signal pin takes the layer, shape and position that
# release 1.2's abstract gives it, fixed, and the pin placer never runs.
set block [ord::get_db_block]
set channel [open $::env(PINS_LEF)]
set lef [read $channel]
close $channel

# Read each signal pin's layer and first rectangle from the abstract, line by line
set shapes {}
set name ""
foreach line [split $lef "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set name $pin
    set use ""
    set layer ""
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {USE (\S+) ;} $line -> use]} {
  } elseif {[regexp {LAYER (\S+) ;} $line -> found]} {
    set layer $found
  } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$use eq "SIGNAL" && ![dict exists $shapes $name]} {
      dict set shapes $name [list $layer $x0 $y0 $x1 $y1]
    }
  } elseif {$line eq "  END $name"} {
    set name ""
  }
}

# Spread the pins over the edges of a die of another size (PINS_SPREAD). Each pin keeps its edge, layer and shape,
# and the pins keep their order along each edge.
if {[info exists ::env(PINS_SPREAD)] && $::env(PINS_SPREAD)} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  regexp {SIZE (\S+) BY (\S+) ;} $lef -> lef_width lef_height
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

  # Sort the pins by edge and layer, each with its place along the edge
  set edges {}
  dict for {name shape} $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0} {
      set edge west
    } elseif {$x1 == $lef_width} {
      set edge east
    } elseif {$y0 == 0} {
      set edge south
    } elseif {$y1 == $lef_height} {
      set edge north
    } else {
      error "pins: $name of $::env(PINS_LEF) lies on no edge"
    }
    set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    dict lappend edges [list $edge $layer] [list $along $name]
  }

  # Scale each centre with the length of its edge and put it on the nearest track of its layer, at least two
  # tracks, the abstract's closest spacing, past the pin before it
  dict for {key pins} $edges {
    lassign $key edge layer
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
      set scale [expr {$die_height / $lef_height}]
      set length $die_height
    } else {
      set tracks [$grid getGridX]
      set scale [expr {$die_width / $lef_width}]
      set length $die_width
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set last_track ""
    foreach entry [lsort -real -index 0 $pins] {
      lassign $entry along name
      set track [expr {round(($along * $scale * $dbu - $first) / $pitch)}]
      if {$last_track ne "" && $track < $last_track + 2} {
        set track [expr {$last_track + 2}]
      }
      set last_track $track
      set centre [expr {double($first + $track * $pitch) / $dbu}]
      lassign [dict get $shapes $name] layer x0 y0 x1 y1
      set half [expr {($edge in {west east} ? $y1 - $y0 : $x1 - $x0) / 2.0}]
      if {$centre - $half < 0 || $centre + $half > $length} {
        error "pins: $name runs off the $edge edge at $centre um"
      }
      switch $edge {
        west { set shape [list $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]] }
        east { set shape [list $layer [expr {$x0 - $lef_width + $die_width}] [expr {$centre - $half}] $die_width [expr {$centre + $half}]] }
        south { set shape [list $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1] }
        north { set shape [list $layer [expr {$centre - $half}] [expr {$y0 - $lef_height + $die_height}] [expr {$centre + $half}] $die_height] }
      }
      dict set shapes $name $shape
    }
    puts "pins: [llength $pins] pins on $layer spread along the $edge edge"
  }
}

# Place every port of the netlist, and fail on a port or pin that the other lacks
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes $name]} {
    error "pins: port $name has no pin in $::env(PINS_LEF)"
  }
  lassign [dict get $shapes $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes]} {
  error "pins: [join [dict keys $shapes] { }] of $::env(PINS_LEF) are not ports of the netlist"
}
puts "pins: $placed signal pins placed as in $::env(PINS_LEF)"
