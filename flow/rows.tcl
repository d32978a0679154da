# Rows without taps

set block [ord::get_db_block]

# Collect tap positions by row
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

# Remove any row segment that tapcell left bare, which happens beside a macro where the segment is short.
# A cell placed there would have no well tap within reach.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bare 1
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set bare 0
        break
      }
    }
  }
  if {$bare} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed row segments without a tap removed, [llength [$block getRows]] left"

write_def $::env(RESULTS_DIR)/2_3_floorplan_tapcell.def
