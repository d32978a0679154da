# Clock tree preparation

# Estimate clock wires on an upper layer, where the router takes the trunks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the memories' clock pins off the clock ports, so that the tree builder balances the registers alone.
# A tree that takes them in clocks the memories well before the flops around them.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[lindex $ports 0] in {core_clk fabric_clk}} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [lindex $ports 0]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $::macro_clock_pins] memory clock pins held back from the tree"
