# Clock tree preparation

# Release the columns of the north row. The tree's buffers and the later repairs join no group, and the placers
# would keep them out of every region, far from the sinks inside it.
foreach region [[ord::get_db_block] getRegions] {
  if {![string match column_region_* [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "clock: released [$region getName]"
  odb::dbRegion_destroy $region
}

# Estimate clock wires on an upper layer, where the router takes the trunks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock port of a net, or nothing
proc clock_port {net} {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  if {[lindex $ports 0] in {core_clk fabric_clk}} {
    return [lindex $ports 0]
  }
  return ""
}

# Take the memories' clock pins off the tree, so that the tree builder balances the registers alone. A tree that
# takes them in clocks the memories well before the flops around them. A memory clock gated by its access enable
# is held back at its gate: the gate's clock pin leaves the port net, and the pin stays on the gate's output.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set clock [clock_port $net]
    if {$clock ne ""} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $clock ""]
      $iterm disconnect
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} continue
    set gate_clock [$gate findITerm CLK]
    set clock [clock_port [$gate_clock getNet]]
    if {$clock eq ""} {
      error "clock: gate [$gate getName] of [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port"
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $clock [$gate getName]]
    $gate_clock disconnect
  }
}
set gated [llength [lsearch -all -index 3 -not -exact $::macro_clock_pins ""]]
puts "clock: [llength $::macro_clock_pins] memory clock pins held back from the tree, $gated of them at their gates"
