# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort the ports by interface
set west {}
set south {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    desc_* - core_clk { lappend west $name }
    axi_* - fabric_clk { lappend south $name }
    scan_* - test_mode - core_rst_n - fabric_rst_n { lappend east $name }
    default { error "pins: $name has no side" }
  }
}
puts "pins: [llength $west] west, [llength $south] south, [llength $east] east"

# AXI pins on the middle half of the south edge. No macro stands on that edge, so the pins may also lie under
# the two-clock RAMs, and the read data pins need not crowd the corner of the read FIFO's pin edge.
set from [expr {double([$die xMax]) / $dbu / 4}]
set to [expr {3 * double([$die xMax]) / $dbu / 4}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $from $to]
set_io_pin_constraint -pin_names $east -region right:*
