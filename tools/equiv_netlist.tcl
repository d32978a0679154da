# Netlist for the equivalence check

read_db $env(EQUIV_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Leave out taps, fillers and other cells without signal pins
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

# Drop the scan outputs, which the RTL ties to zero and the layout drives from the chains
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equiv: $removed scan outputs removed, [llength [$block getInsts]] instances in [file tail $env(EQUIV_ODB)]"

# Write the netlist, and stop here unless a damaged copy is asked for
write_verilog -remove_cells $physical $env(EQUIV_NETLIST)
puts "equiv: wrote $env(EQUIV_NETLIST)"
if {![info exists env(EQUIV_DAMAGED)]} {
  exit
}

# Find the first logic gate behind the port's buffers and inverters
set net [[$block findBTerm $env(EQUIV_DAMAGE_PORT)] getNet]
set gate ""
while {$gate eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "equiv: no gate drives $env(EQUIV_DAMAGE_PORT)"
  }
  if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  } else {
    set gate $driver
  }
}

# Turn that gate into its dual (AND to OR, NAND to NOR, XOR to XNOR)
set name [[$gate getMaster] getName]
switch -regexp -matchvar match -- $name {
  {^AND(.*)} { set dual OR[lindex $match 1] }
  {^OR(.*)} { set dual AND[lindex $match 1] }
  {^NAND(.*)} { set dual NOR[lindex $match 1] }
  {^NOR(.*)} { set dual NAND[lindex $match 1] }
  {^XOR(.*)} { set dual XNOR[lindex $match 1] }
  {^XNOR(.*)} { set dual XOR[lindex $match 1] }
  default { error "equiv: [$gate getName] behind $env(EQUIV_DAMAGE_PORT) is a $name, which has no dual here" }
}
set master [$db findMaster $dual]
if {$master eq "NULL" || ![$gate swapMaster $master]} {
  error "equiv: cannot turn [$gate getName] from $name into $dual"
}
puts "equiv: [$gate getName] turned from $name into $dual"

write_verilog -remove_cells $physical $env(EQUIV_DAMAGED)
puts "equiv: wrote $env(EQUIV_DAMAGED)"
