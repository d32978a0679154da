# Functional patch and spare gates on the routed release 1.0 layout

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl
load_design 7_0_start.odb 7_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Time the start on its own extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_0_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_0_start.spef
}
stage_report 7_0_start 0

# Keep each signal net's pins and their places, to find the nets to route again
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Open the rows and the global routes
remove_fillers
global_route -start_incremental

# Read the patch: the changed register inputs, the new cone and the registers that feed it
source $::env(ECO_PATCH)
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# Find the old cone behind the changed inputs
set targets {}
foreach point $eco_changed {
  lassign $point name pin
  set iterm [[find_inst $block $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  lappend targets $iterm
}
set cone [dict create]
set queue {}
foreach iterm $targets {
  lappend queue [$iterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_boundary $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

# Keep the cone cells that also feed logic outside it
set target_names {}
foreach iterm $targets {
  lappend target_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set changed 1
while {$changed} {
  set shared {}
  dict for {name inst} $cone {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {$load eq $output || [dict exists $cone $load_name]} continue
        if {"$load_name/[[$load getMTerm] getName]" ni $target_names} {
          lappend shared $name
        }
      }
    }
  }
  foreach name [lsort -unique $shared] {
    dict unset cone $name
  }
  set changed [llength $shared]
}
puts "eco: [dict size $cone] cells of the old cone removed"

# Remove the old cone and free the changed inputs
set removed [lsort [dict keys $cone]]
foreach iterm $targets {
  $iterm disconnect
}
set emptied [dict create]
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set emptied [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Nets of the new cone, with the old registers' outputs as its inputs
set nets [dict create]
foreach input $eco_inputs {
  lassign $input net_name name pin
  set iterm [[find_inst $block $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  dict set nets $net_name [$iterm getNet]
}
proc patch_net {block nets_var name} {
  upvar $nets_var nets
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "eco: net $name exists"
    }
    dict set nets $name $net
  }
  dict get $nets $name
}

# Create the new cone's cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  foreach connection $connections {
    lassign $connection pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [patch_net $block nets $net_name]
  }
  lappend added $inst
}
foreach output $eco_outputs {
  lassign $output name pin net_name
  [[find_inst $block $name] findITerm $pin] connect [patch_net $block nets $net_name]
}
puts "eco: [llength $added] cells of the new cone added"

# Start each new cell at the mean place of the placed cells that it connects to
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend places [$other_inst getLocation]
      }
    }
  }
  return $places
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set places [connected_places $inst]
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Spare gates in clusters
source $::env(PROJECT_DIR)/flow/spares.tcl
global_connect

# Lock every cell of the start, and legalize the new cells and the spares around them
set old_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend old_cells $inst
  }
}
detailed_placement

# Repair setup on the new paths alone, with every old cell and net held
proc repair_new_paths {old_cells old_nets} {
  estimate_parasitics -placement
  foreach inst $old_cells {
    $inst setDoNotTouch 1
  }
  foreach net $old_nets {
    $net setDoNotTouch 1
  }
  repair_design
  repair_timing -setup -setup_margin 0 {*}[env_var_or_empty ECO_SETUP_ARGS]
  foreach inst $old_cells {
    $inst setDoNotTouch 0
  }
  foreach net $old_nets {
    $net setDoNotTouch 0
  }
  detailed_placement
}
set old_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $before [$net getName]]} {
    lappend old_nets $net
  }
}
repair_new_paths $old_cells $old_nets

# Repair hold over the whole design, only where it misses, on the extracted wires of the nets that stayed
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_0_start.spef
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[env_var_or_empty ECO_HOLD_ARGS]

# Let resized cells find room, then repair the new paths again on the legal places
foreach inst $old_cells {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
repair_new_paths $old_cells $old_nets
check_placement -verbose
foreach inst $old_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Nets whose pins changed or moved are routed again in the next step
set after [net_shapes $block]
set touched {}
dict for {name pins} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $pins} {
    lappend touched $name
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $before [$net getName]]} {
    lappend touched [$net getName]
  }
}
set file [open $results/7_1_touched_nets.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file

# List what changed
set file [open $reports/7_1_changes.txt w]
foreach name $removed {
  puts $file "removed\t$name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts $file "added\t$name\t[[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $file "resized\t$name\t[dict get $masters $name]\t[[$inst getMaster] getName]"
  }
}
close $file
puts "eco: [llength [lsort -unique $touched]] nets to route again"

estimate_parasitics -placement
stage_report 7_1_place
write_db $results/7_1_place.odb
write_sdc $results/7_1_place.sdc
puts "eco: [expr {[clock seconds] - $start}] s in all"
