# Hand-off views of the final layout

set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Extract the routed wires once. The RC rules hold a single model, so the three corners share it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_SS.spef
foreach corner {TT FF} {
  file copy -force $views/${name}_SS.spef $views/${name}_$corner.spef
}

# Netlists, with and without the cells that carry no signal
set physical_only {}
foreach master [lsort -unique [lmap instance [$block getInsts] {[$instance getMaster] getName}]] {
  set signal 0
  foreach terminal [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical_only $master
  }
}
puts "views: physical-only masters: $physical_only"
write_verilog -remove_cells $physical_only $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_physical.v

# Abstract with every used layer blocked over the die
set abstract $views/work/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Open the reserved M7 bands in the M7 blockage, so that the top can route through them
set band_width [expr {round($::env(BAND_WIDTH) * $dbu)}]
set band_pitch [expr {round($::env(BAND_PITCH) * $dbu)}]
set gaps {}
for {set left [$die xMin]} {$left < [$die xMax]} {incr left $band_pitch} {
  set gap_left [expr {$left + $band_width}]
  set gap_right [expr {min($left + $band_pitch, [$die xMax])}]
  if {$gap_left < $gap_right} {
    lappend gaps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($gap_left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($gap_right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
}
set file [open $abstract]
set text [read $file]
close $file
set whole [format {(\n    LAYER M7 ;\n)\s+RECT\s+%s\s+%s\s+%s\s+%s\s*;\n} \
  {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %g [expr {double($value) / $dbu}]}]]
if {[regsub $whole $text "\\1[join $gaps \n]\n" text] != 1} {
  error "views: no M7 blockage over the whole die in $abstract"
}
set file [open $views/$name.lef w]
puts -nonewline $file $text
close $file
puts "views: M7 blockage split into [llength $gaps] strips between the reserved bands"
