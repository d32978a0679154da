# Stage summary

# Worst slack and total negative slack of one path group at one corner, in ps
proc group_slack {group check corner} {
  if {[catch {find_timing_paths -path_delay $check -path_group [list $group] -scene $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint} paths]} {
    return [list "" 0.0 0]
  }
  if {![llength $paths]} {
    return [list "" 0.0 0]
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

# Write a summary of slack, area and use, and the stage's DEF unless another step writes it
proc stage_report {stage {def 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}

  # Setup at the slow corner, hold at the fast one
  foreach {check corner} {max slow min fast} {
    foreach group [lsearch -all -inline -not [sta::path_group_names] unconstrained] {
      lassign [group_slack $group $check $corner] worst total failing
      if {$worst eq ""} continue
      lappend lines [format "%-5s %-4s %-14s WNS %8.1f ps  TNS %10.1f ps  failing %5d" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $group $worst $total $failing]
    }
  }

  # Standard cells without fill, decap and taps, then everything in the core as sign-off counts it
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} $name]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "cells %d  cell area %.1f um2  utilization %.1f %%" $cells $cell_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

  set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $file $line
  }
  close $file

  if {$def} {
    write_def $::env(RESULTS_DIR)/$stage.def
  }
}
