# Tuxford-SRU synthesis

set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)
set top $env(DESIGN_TOP)
set sources $argv
set defines $env(SYNTH_DEFINES)
set libs $platform/lib/NLDM
puts "synth: $top from [llength $sources] files into $out, defines: [expr {[llength $defines] ? $defines : "none"}]"

# Stop without the level's core period. gatesyn only warns on an SDC line that fails, so the constraints' own
# error would leave the core clock out.
if {![info exists env(CORE_PERIOD)] || $env(CORE_PERIOD) eq ""} {
  error "synth: CORE_PERIOD, the core clock period of the level in ps, is not set"
}
puts "synth: core_clk period $env(CORE_PERIOD) ps"

# Slow corner, LVT ahead of SLVT, macros last
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $libs/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}

# Wires of the seven-layer stack
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$lef.lef
}
flow_source $platform/setRC.tcl

# Keep SLVT for repair in layout, which must stay under 28% of cells.
# Bar every flip-flop without a scan twin, so that the scan swap after the floorplan covers all but the synchronizers,
# and the scan flops themselves, which come in with that swap. The x1p and xp cells are barred as in layout.
set_dont_use {*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDFH* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group the cells by unit for the count, with logic still free to move across the borders
set_keep_hierarchy -all -across

set_thread_count $env(SYNTH_THREADS)

# Design and constraints
set options {}
foreach define $defines {
  lappend options -define $define
}
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build with the stages kept for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 40 > $out/estimate.txt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $out/failing_endpoints.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv
puts "synth: wrote $out/$top.v"

# Count cells, flops and area by unit, the top-level instance that each cell's path begins with
set area_of {}
set units {}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> master name] || $master eq "module"} continue
  set unit "(top level)"
  set path {}
  foreach part [lrange [split $name .] 0 end-1] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0 0}
  }
  lassign [dict get $units $unit] cells flops area macros
  if {[string match fake* $master]} {
    incr macros
  } else {
    if {![dict exists $area_of $master]} {
      dict set area_of $master [get_property [lindex [get_lib_cells */$master] 0] area]
    }
    incr cells
    set area [expr {$area + [dict get $area_of $master]}]
    if {[regexp {^(DFF|SDF)} $master]} {
      incr flops
    }
  }
  dict set units $unit [list $cells $flops $area $macros]
}
close $netlist

# Write the table, largest unit first
set table [open $out/unit_cells.txt w]
puts $table [format "%-24s %7s %7s %10s %7s" Unit Cells Flops "Area um2" Macros]
set total {0 0 0.0 0}
foreach entry [lsort -integer -decreasing -index 1 [lmap {unit row} $units { list $unit [lindex $row 0] }]] {
  set unit [lindex $entry 0]
  lassign [dict get $units $unit] cells flops area macros
  puts $table [format "%-24s %7d %7d %10.1f %7s" $unit $cells $flops $area [expr {$macros ? $macros : ""}]]
  set total [lmap sum $total value [dict get $units $unit] { expr {$sum + $value} }]
}
puts $table [format "%-24s %7d %7d %10.1f %7d" Total {*}$total]
close $table
puts "synth: wrote $out/unit_cells.txt"
