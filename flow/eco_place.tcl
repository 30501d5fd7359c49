source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage 13_eco_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set snapshot [routed_snapshot]

# new cells are those without a place
set new_cells {}
set is_new {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
    dict set is_new $inst 1
  }
}

# start places
# Each new cell starts at the mean of the placed cells on its nets. Cells
# that reach only other new cells take the mean of those placed in the pass
# before, so a few passes settle every cell.
proc neighbours_center {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && ![[$inst getMaster] isPad] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set spread_rounds 10
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set found {}
  set still {}
  foreach inst $waiting {
    set center [neighbours_center $inst $placed]
    if {$center eq ""} {
      lappend still $inst
    } else {
      dict set found $inst $center
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  set placed [dict merge $placed $found]
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco_place: [llength $waiting] new cells reach no placed cell, such as [[lindex $waiting 0] getName]"
}
# A few rounds of averaging over all neighbours, the cells of the routed
# design held, spread the chains of new cells between their ends instead of
# stacking them on a few points, which legalization would then scatter.
for {set round 0} {$round < $spread_rounds} {incr round} {
  set next {}
  foreach inst $new_cells {
    dict set next $inst [neighbours_center $inst $placed]
  }
  dict for {inst center} $next {
    if {$center ne ""} {
      dict set placed $inst $center
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
}

# spread and legalize the new cells alone
# From the start places, incremental global placement with every other cell
# locked shortens the new wires (placement estimate of the worst setup slack
# from -5.8 to -3.5 ns on the first patch), and legalization follows.
set held [lock_placed]
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
global_placement -incremental -density $place_density -skip_io
detailed_placement
set moved [unlock_placed $held]
if {[llength $moved] > 0} {
  error "eco_place: [llength $moved] cells of the routed design moved, such as [lrange $moved 0 4]"
}
check_placement -verbose

# displacement of the new cells from their start places
set total 0.0
set largest 0.0
foreach inst $new_cells {
  set box [$inst getBBox]
  lassign [dict get $placed $inst] x y
  set shift [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
  set total [expr {$total + $shift}]
  set largest [expr {max($largest, $shift)}]
}
set released [release_changed_wires $snapshot]

set report [open $reports_dir/eco_place.rpt w]
puts $report "new cells placed: [llength $new_cells]"
puts $report "cells of the routed design moved: [llength $moved]"
puts $report [format "shift of new cells from their start places: mean %.1f um, largest %.1f um" \
  [expr {[llength $new_cells] ? $total / [llength $new_cells] : 0.0}] $largest]
puts $report "nets released for routing: $released"
close $report
puts "eco_place: [llength $new_cells] new cells placed, [llength $moved] routed cells moved"

save_stage 14_eco_place
