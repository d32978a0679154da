# Metal-only connections on the routed release 1.1 layout

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_0_start.odb 8_0_start.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Count the cells and their places, which must not change
proc cell_places {block} {
  lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }
}
set cells_before [lsort [cell_places $block]]

# Read the connections: instance, pin and net, with comments and blank lines skipped
set file [open $::env(METAL_CONNECTIONS)]
set rows {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "metal: cannot read '$line'"
  }
  lappend rows $line
}
close $file

# Move each pin to its net, creating new nets, and keep the nets whose pins change
set touched [dict create]
set created 0
foreach row $rows {
  lassign $row name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  set old [$iterm getNet]

  # Spares and their tie nets are kept from the flow's repairs: lift that for the edit and set it again
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "metal: $name/$pin is already on $net_name"
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set touched $net_name 1
}
puts "metal: [llength $rows] pins moved, $created nets created, [dict size $touched] nets touched"

# Check each touched net: one driver, and a load unless it is a tie net left without one
set problems 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_* $name])} {
    puts "metal: net $name has $drivers drivers and $loads loads"
    incr problems
  }
}

# Check that every pin of a used spare is connected and that no tie net of a used spare remains on it
foreach row $rows {
  set name [lindex $row 0]
  if {![string match spare_* $name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match spare_*_low* [$net getName]]} {
        puts "metal: $name/[[$iterm getMTerm] getName] is left open or tied"
        incr problems
      }
    }
  }
}

# Check that no cell was added, removed, resized or moved
if {[lsort [cell_places $block]] ne $cells_before} {
  puts "metal: the cells or their places changed"
  incr problems
}
if {$problems} {
  error "metal: $problems problems in the connections"
}

# Take the wires off the touched nets and write the layout for the proof and the router
set file [open $results/8_1_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
write_db $results/8_1_edit.odb
write_def $results/8_1_edit.def
puts "metal: [expr {[clock seconds] - $start}] s in all"
