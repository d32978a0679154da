# Scratch routing of a metal-only change

set start [clock seconds]
set threads 4
if {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne ""} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads
set bottom $::env(MIN_ROUTING_LAYER)
set top M4
if {[info exists ::env(METAL_TOP_LAYER)]} {
  set top $::env(METAL_TOP_LAYER)
}

# Read the technology and the layout with every other net held as special wiring
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_HELD_DEF)
set block [ord::get_db_block]

# Check that exactly the listed nets are left to the router
set file [open $::env(METAL_NETS)]
set names [lsort -unique [split [string trim [read $file]]]]
close $file
set listed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_route: listed net $name is not in the held layout"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    error "metal_route: listed net $name is special or has wiring in the held layout"
  }
  dict set listed $name 1
}
set held 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } elseif {![dict exists $listed [$net getName]]} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "metal_route: [llength $open] nets are neither listed nor held, such as [lrange $open 0 4]"
}
puts "metal_route: [dict size $listed] nets to route on $bottom to $top, $held nets held, $threads threads"

# Route globally, then in detail, on the lower layers alone
set reports $::env(REPORTS_DIR)
set_global_routing_layer_adjustment $bottom-$top 0.25
set_routing_layers -signal $bottom-$top -clock $bottom-$top
set step [clock milliseconds]
global_route -guide_file $reports/metal_route.guide -congestion_report_file $reports/metal_route_congestion.rpt -verbose
puts "metal_route: global route in [expr {([clock milliseconds] - $step) / 1000.0}] s"
set step [clock milliseconds]
detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter 64 -verbose 1
puts "metal_route: detailed route in [expr {([clock milliseconds] - $step) / 1000.0}] s"

# Count what the router left: its violations, antenna faults and nets without wire
detailed_route -check_only -output_drc $reports/metal_route_check.rpt -verbose 0
set file [open $reports/metal_route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/metal_route_antenna.rpt]
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "metal_route: $violations router violations, $antennas antenna violations, [llength $unrouted] listed nets without wire"

write_def $::env(METAL_SCRATCH_DEF)
puts "metal_route: [expr {[clock seconds] - $start}] s in all"
if {$violations != 0 || $antennas != 0 || [llength $unrouted] > 0} {
  error "metal_route: the route is not clean, see $reports/metal_route_check.rpt and $reports/metal_route_antenna.rpt"
}
