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
