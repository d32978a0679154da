# Power grid and M7 bands

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block M7 in every reserved band that lies in the die
set band_width $::env(BAND_WIDTH)
set band_pitch $::env(BAND_PITCH)
set m7 [$tech findLayer M7]
set bands {}
for {set left 0.0} {$left * $dbu < [$die xMax]} {set left [expr {$left + $band_pitch}]} {
  set x0 [expr {round($left * $dbu)}]
  set x1 [expr {min(round(($left + $band_width) * $dbu), [$die xMax])}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  lappend bands $x0 $x1
}
puts "pdn: [expr {[llength $bands] / 2}] M7 bands blocked"

# Put a strap's centre on the nearest track of its layer. Note that pdngen takes the offset of
# a stripe to its centre line, from the core edge.
proc on_track {centre first pitch} {
  expr {$first + round(($centre - $first) / $pitch) * $pitch}
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 at the kit's usual widths, on a pitch of whole tracks of both layers (112 on M5, 84 on M6).
# M6 runs out to the east and west edges, where it is fed.
set m5_centre [on_track [expr {$core_left + 0.36}] 0.012 0.048]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset [expr {$m5_centre - $core_left}]
set m6_centre [on_track [expr {$core_bottom + 0.657}] 0.016 0.064]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset [expr {$m6_centre - $core_bottom}] \
  -extend_to_boundary

# Interior M6 straps halfway between those, from the south edge up, that stop at the core edge. They join the
# M5 and M7 straps that they cross, so the macros' current reaches the M7 feeds by more paths, and they add no
# supply pin.
set interior_m6 $::env(INTERIOR_M6_STRAPS)
if {$interior_m6 > 0} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 \
    -offset [expr {$m6_centre - $core_bottom + 2.688}] -number_of_straps $interior_m6
}

# M7 straps only in the gaps between the bands, fed at the north and south edges. Each gap holds
# four VDD and four VSS straps of the widest M7 width, spread evenly on the track grid.
set strap $::env(M7_STRAP_WIDTH)
set per_rail $::env(M7_STRAPS_PER_RAIL)
set track 0.064
set gap_tracks [expr {round(($band_pitch - $band_width) / $track)}]
set step [expr {$gap_tracks / (2 * $per_rail)}]
set first_track [expr {round($band_width / $track) + ($gap_tracks - $step * (2 * $per_rail - 1)) / 2}]
set spacing [expr {$step * $track - $strap}]
for {set pair 0} {$pair < $per_rail} {incr pair} {
  set centre [expr {0.016 + ($first_track + 2 * $pair * $step) * $track}]
  set offset [expr {fmod($centre - $core_left + $band_pitch, $band_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $strap -spacing $spacing -pitch $band_pitch -offset $offset \
    -starts_with POWER -extend_to_boundary
}

# Vias, with the M6 to M7 cuts spread to meet the deck's V6 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros take the grid on their M4 rails from the M5 straps above them
set macro_halo $::env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

# Each two-clock register file draws about 9 mA through a width that the core pitch crosses with a single
# M5 pair. Four pairs of its own, 2 um clear of both edges, keep the pin edge open in either orientation. The
# core straps are cut inside the grid's halo, which is kept small because the core strap beside each register
# file also feeds a tile RAM.
set register_file_halo $::env(REGISTER_FILE_GRID_HALO)
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -halo [list $register_file_halo $register_file_halo $register_file_halo $register_file_halo] \
  -grid_over_pg_pins
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.344 -offset 2.068 \
  -number_of_straps 4 -snap_to_grid
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
