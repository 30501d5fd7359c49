source [file join [file dirname [info script]] settings.tcl]

load_stage 8_place
set start_ms [clock milliseconds]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc tied_input {mterm} {
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}}]
}

proc tie_level {master pin} {
  if {[dict exists $::spare_tied_high $master] && $pin in [dict get $::spare_tied_high $master]} {
    return high
  }
  return low
}

# standard cell area
# fill, taps and macros have LEF classes of their own
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
  }
}

# one group
set group_masters {}
set tied {high 0 low 0}
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no view of $name"
  }
  lappend group_masters {*}[lrepeat $count $master]
  foreach mterm [$master getMTerms] {
    if {[tied_input $mterm]} {
      dict incr tied [tie_level $name [$mterm getName]] $count
    }
  }
}
foreach level {high low} {
  set ties [expr {([dict get $tied $level] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  lappend group_masters {*}[lrepeat $ties [$db findMaster [set spare_tie_$level]]]
}
set group_area 0.0
foreach master $group_masters {
  set group_area [expr {$group_area + [area_um2 $master]}]
}
set target [expr {max(1, round($spare_share * $cell_area / $group_area))}]

# rows, fences and keep-out areas
# Rows are already cut at the macros and their halos. A group that falls in a
# transmit fence joins the fence's group, because a non-member may not stand
# there and the fence's logic would otherwise be up to its 290 um depth from
# a spare. Other regions and placement blockages take no spares.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set fences {}
foreach port $tx_fence_ports {
  set region [$block findRegion tx_port$port]
  foreach box [$region getBoundaries] {
    lappend fences [list {*}[box_list $box] [$block findGroup tx_port$port]]
  }
}
set keep_out {}
foreach region [$block getRegions] {
  if {![regexp {^tx_port(\d)$} [$region getName] -> port] || $port ni $tx_fence_ports} {
    foreach box [$region getBoundaries] {
      lappend keep_out [box_list $box]
    }
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_out [box_list [$blockage getBBox]]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set free_area 0.0
dict for {y segments} $rows {
  foreach segment $segments {
    lassign $segment x0 x1
    set width [expr {$x1 - $x0}]
    foreach box $keep_out {
      lassign $box bx0 by0 bx1 by1
      if {[overlap $y [expr {$y + $row_dbu}] $by0 $by1] > 0} {
        set width [expr {$width - [overlap $x0 $x1 $bx0 $bx1]}]
      }
    }
    set free_area [expr {$free_area + double($width) * $row_dbu / $dbu / $dbu}]
  }
}
set pitch_estimate [expr {sqrt($free_area / $target)}]

# home of a lattice point, empty where no spare may stand
proc point_home {x y} {
  set row_y [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_dbu * $::row_dbu}]
  if {![dict exists $::rows $row_y]} {
    return ""
  }
  set on_row 0
  foreach segment [dict get $::rows $row_y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} {
      set on_row 1
    }
  }
  if {!$on_row} {
    return ""
  }
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return ""
    }
  }
  foreach box $::fences {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return free
}

# The core is cut into columns and lines of about equal pitch, with a point at
# the centre of each piece. A point under a macro, its halo or a keep-out area
# moves up or down to the nearest usable row within half a pitch, so the
# logic along the macro edges keeps a group close by.
proc lattice {columns lines} {
  set step_x [expr {double([$::core dx]) / $columns}]
  set step_y [expr {double([$::core dy]) / $lines}]
  set reach [expr {int($step_y / 2 / $::row_dbu)}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$::core xMin] + round(($column + 0.5) * $step_x)}]
      set y [expr {[$::core yMin] + round(($line + 0.5) * $step_y)}]
      for {set shift 0} {$shift <= $reach} {incr shift} {
        set home ""
        foreach moved [list [expr {$y - $shift * $::row_dbu}] [expr {$y + $shift * $::row_dbu}]] {
          set home [point_home $x $moved]
          if {$home ne ""} {
            lappend points [list $column $line $x $moved $home]
            break
          }
        }
        if {$home ne ""} {
          break
        }
      }
    }
  }
  return $points
}

# lattice
# The coarsest lattice that gives at least the target count of groups is
# taken. Points under the banks and the forwarding ways are lost, so it is
# finer than the estimate from the free rows.
set columns 0
set points {}
while {[llength $points] < $target} {
  incr columns
  if {[$core dx] / $columns < sqrt($group_area) * $dbu} {
    error "spares: no lattice holds $target groups"
  }
  set lines [expr {max(1, round($columns * double([$core dy]) / [$core dx]))}]
  set points [lattice $columns $lines]
}
set pitch [expr {[$core dx] / double($dbu) / $columns}]

# sites taken by placed cells, by row
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc cut_span {runs a b} {
  set kept {}
  foreach run $runs {
    lassign $run x0 x1
    if {$b <= $x0 || $a >= $x1} {
      lappend kept $run
      continue
    }
    if {$a > $x0} {
      lappend kept [list $x0 $a]
    }
    if {$b < $x1} {
      lappend kept [list $b $x1]
    }
  }
  return $kept
}

# free runs of a row between x0 and x1, each with the row's orientation
# A member of a fence stays inside that fence's boxes, and any other cell
# outside every fence.
proc free_runs {y x0 x1 home} {
  set top [expr {$y + $::row_dbu}]
  set runs {}
  set orient [lindex [dict get $::rows $y] 0 2]
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x0 row_x1
    set a [expr {max($x0, $row_x0)}]
    set b [expr {min($x1, $row_x1)}]
    if {$a < $b} {
      lappend runs [list $a $b]
    }
  }
  if {$home ne "free"} {
    set inside {}
    foreach box $::fences {
      lassign $box bx0 by0 bx1 by1 group
      if {$group eq $home && $by0 <= $y && $by1 >= $top} {
        foreach run $runs {
          lassign $run a b
          if {max($a, $bx0) < min($b, $bx1)} {
            lappend inside [list [expr {max($a, $bx0)}] [expr {min($b, $bx1)}]]
          }
        }
      }
    }
    set runs $inside
  }
  set cuts $::keep_out
  if {$home eq "free"} {
    lappend cuts {*}$::fences
  }
  foreach box $cuts {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $top && $by1 > $y} {
      set runs [cut_span $runs $bx0 $bx1]
    }
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span a b
      if {$b > $x0 && $a < $x1} {
        set runs [cut_span $runs $a $b]
      }
    }
  }
  set sites {}
  foreach run $runs {
    lassign $run a b
    set a [expr {[$::core xMin] + ($a - [$::core xMin] + $::site_dbu - 1) / $::site_dbu * $::site_dbu}]
    set b [expr {[$::core xMin] + ($b - [$::core xMin]) / $::site_dbu * $::site_dbu}]
    if {$a < $b} {
      lappend sites [list $a $b $orient]
    }
  }
  return $sites
}

# groups
# Each cell takes the free sites nearest the lattice point, widest cell
# first, within half a pitch across and a quarter pitch up and down, or
# twice that where the rows there are full.
set order [lsort -integer -decreasing -index 1 [lmap master $group_masters {list $master [$master getWidth]}]]
set spares {}
set group_report {}
foreach point $points {
  lassign $point column line x y home
  set prefix spare_${column}_$line
  set members {}
  foreach item $order {
    set master [lindex $item 0]
    set width [$master getWidth]
    set choice {}
    foreach scale {1 2} {
      set reach_x [expr {round($scale * $pitch * $dbu / 2)}]
      set reach_y [expr {round($scale * $pitch * $dbu / 4)}]
      set row_low [expr {[$core yMin] + max(0, ($y - $reach_y - [$core yMin]) / $row_dbu) * $row_dbu}]
      for {set row_y $row_low} {$row_y <= $y + $reach_y} {incr row_y $row_dbu} {
        if {![dict exists $rows $row_y]} {
          continue
        }
        foreach run [free_runs $row_y [expr {$x - $reach_x}] [expr {$x + $reach_x}] $home] {
          lassign $run a b orient
          if {$b - $a < $width} {
            continue
          }
          set left [expr {$a + max(0, min($b - $width - $a, ($x - $width / 2 - $a) / $site_dbu * $site_dbu))}]
          set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_dbu / 2 - $y)}]
          if {$choice eq "" || $cost < [lindex $choice 0]} {
            set choice [list $cost $left $row_y $orient]
          }
        }
      }
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq ""} {
      error "spares: no room for [$master getName] of group $prefix"
    }
    lassign $choice cost left row_y orient
    lappend members [list $master $left $row_y $orient]
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
  }

  # instances in mix order, then the ties
  set cells {}
  set index 0
  foreach master $group_masters {
    set slot [lsearch -exact -index 0 $members $master]
    lassign [lindex $members $slot] master left row_y orient
    set members [lreplace $members $slot $slot]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    if {$home ne "free"} {
      $home addInst $inst
    }
    lappend cells $inst
    incr index
  }

  # every input on a tie net of its level
  set loads {high {} low {}}
  set drivers {high {} low {}}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {$name eq $spare_tie_high} {
      dict lappend drivers high [$inst findITerm L_HI]
      continue
    } elseif {$name eq $spare_tie_low} {
      dict lappend drivers low [$inst findITerm L_LO]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[tied_input $mterm]} {
        dict lappend loads [tie_level $name [$mterm getName]] $iterm
      }
    }
  }
  foreach level {high low} {
    set pins [dict get $loads $level]
    set tie 0
    foreach driver [dict get $drivers $level] {
      set net [odb::dbNet_create $block ${prefix}_$level$tie]
      $driver connect $net
      foreach iterm [lrange $pins [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr tie
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  lappend spares {*}$cells
  lappend group_report [list $prefix $x $y [expr {$home eq "free" ? "-" : [$home getName]}] $cells]
}
global_connect

# legal placement
# The spares take free sites only, so legalization should move none of them.
set before [lmap inst $spares {$inst getLocation}]
detailed_placement
set moved 0
foreach inst $spares location $before {
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
check_placement -verbose
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# reach from the logic
# Manhattan distance from the centre of every other core cell to the nearest
# group centre
set centres {}
foreach item $group_report {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [lindex $item 4] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength [lindex $item 4]]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set reaches {}
set worst {}
set fence_reach {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest {}
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set nearest [expr {$nearest / $dbu}]
  lappend reaches $nearest
  if {$worst eq "" || $nearest > [lindex $worst 0]} {
    set worst [list $nearest [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match tx_port* [$group getName]]} {
    dict lappend fence_reach [$group getName] $nearest
  }
}
set reaches [lsort -real $reaches]
proc percentile {values fraction} {
  return [lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]]
}

# reports
set spare_area 0.0
set by_master {}
foreach inst $spares {
  set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
  dict incr by_master [[$inst getMaster] getName]
}
set report [open $reports_dir/spares.rpt w]
puts $report [format "standard cell area %.0f um2, free rows %.0f um2" $cell_area $free_area]
puts $report [format "group of %d cells, %.1f um2, target %d groups for %.2f%%" \
  [llength $group_masters] $group_area $target [expr {100.0 * $spare_share}]]
puts $report [format "pitch estimate %.1f um, lattice %d x %d at %.1f um, %d groups" \
  $pitch_estimate $columns $lines $pitch [llength $group_report]]
puts $report [format "spares %d cells, %.0f um2, %.2f%% of the standard cell area" \
  [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
dict for {name count} $by_master {
  puts $report "  $name $count"
}
puts $report "moved by legalization $moved"
puts $report [format "reach from logic: median %.0f um, 99%% %.0f um, worst %.0f um at %s (%.0f, %.0f)" \
  [percentile $reaches 0.5] [percentile $reaches 0.99] {*}$worst]
foreach fence [lsort [dict keys $fence_reach]] {
  set values [lsort -real [dict get $fence_reach $fence]]
  puts $report [format "  %s: %d cells, 99%% %.0f um, worst %.0f um" $fence [llength $values] \
    [percentile $values 0.99] [lindex $values end]]
}
foreach item $group_report {
  lassign $item prefix x y fence
  puts $report [format "%-12s %8.1f %8.1f %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $fence]
}
close $report
puts "spares: [llength $spares] cells in [llength $group_report] groups, [format %.0f $spare_area] um2,\
 [expr {[clock milliseconds] - $start_ms}] ms"

save_stage 8_spares
