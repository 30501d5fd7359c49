source [file join [file dirname [info script]] settings.tcl]

load_stage 4_scan_swap

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -inst_pattern {u_pad_.*} -pin_pattern {^vdd$} -power
add_global_connection -net VSS -inst_pattern {u_pad_.*} -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -inst_pattern {u_pad_.*} -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern {u_pad_.*} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring is fed from the five VDD and five VSS pads by straps of their own,
# drawn below once the grid stands.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
# The rails reach TopMetal1 through a via stack at every crossing. A stack as
# wide as the 6 um strap closes Metal2 to Metal5 to vertical wires along every
# strap, 12 um in each 75.6 um, so the stacks keep to two columns of cuts.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins and reach the
# TopMetal1 straps of the core grid.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} \
  -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# supply pad straps
# Each supply pad carries its rail of the pad ring near its inner edge, VDD on
# Metal4 to TopMetal2 and VSS on Metal3 to TopMetal1, and a strap joins that
# rail straight to the ring of its net. VDD straps run on TopMetal2. VSS
# straps run on TopMetal1 across the north and south rings, whose long sides
# are TopMetal2, and on TopMetal2 across the east and west rings, whose long
# sides are TopMetal1, since the VDD ring lies outside the VSS ring. A strap
# slides along its pad until it clears the other net's stripes, and its own
# net's stripes unless it joins them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_via [$block findVia $pad_via_name]
if {$pad_via eq "NULL"} {
  error "pdn: no via $pad_via_name in the grid"
}
set strap_width [expr {round($pad_strap_width * $dbu)}]
set strap_least [expr {round($pad_strap_least * $dbu)}]
set via_pitch [expr {round($pad_via_pitch * $dbu)}]

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) >= max($ax1, $bx1) && min($ay2, $by2) >= max($ay1, $by1)}]
}

# pin shape of a pad on one layer, in die coordinates, nearest the core
proc rail_box {inst pin layer} {
  set transform [$inst getTransform]
  set best {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer || [$shape yMin] < 100000} {
        continue
      }
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {$best eq {}} {
    error "pdn: [$inst getName] has no $pin rail on $layer"
  }
  return $best
}

# ring segment of a net on the pad's side, the outermost one of that side
proc ring_box {net side} {
  set segments {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
        continue
      }
      lassign [box_of $shape] x1 y1 x2 y2
      set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
      if {$side in {south north} && $horizontal} {
        lappend segments [list $y1 [box_of $shape] [[$shape getTechLayer] getName]]
      } elseif {$side in {west east} && !$horizontal} {
        lappend segments [list $x1 [box_of $shape] [[$shape getTechLayer] getName]]
      }
    }
  }
  set segments [lsort -integer -index 0 $segments]
  if {$side in {north east}} {
    set segments [lreverse $segments]
  }
  return [lrange [lindex $segments 0] 1 2]
}

# wires on a layer, of other nets or of the same net
proc layer_wires {net layer same} {
  set boxes {}
  foreach other [$::block getNets] {
    if {($other eq $net) != $same || ![$other isSpecial]} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          lappend boxes [box_of $shape]
        }
      }
    }
  }
  return $boxes
}

proc add_vias {wire box} {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, ($x2 - $x1) / $::via_pitch)}]
  set rows [expr {max(1, ($y2 - $y1) / $::via_pitch)}]
  set step_x [expr {($x2 - $x1) / $columns}]
  set step_y [expr {($y2 - $y1) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $wire $::pad_via [expr {$x1 + $column * $step_x + $step_x / 2}] \
        [expr {$y1 + $row * $step_y + $step_y / 2}] IOWIRE
    }
  }
}

# The bond pads carry the supply ports so far. Those move onto the straps,
# where the pads' current reaches the grid.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

set straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set rail [rail_box $inst vdd TopMetal2]
    set rail_layer TopMetal2
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [$block findNet VSS]
    set rail [rail_box $inst vss TopMetal1]
    set rail_layer TopMetal1
  } else {
    continue
  }
  set pad [box_of [$inst getBBox]]
  lassign $pad px1 py1 px2 py2
  set cx [expr {($px1 + $px2) / 2}]
  set cy [expr {($py1 + $py2) / 2}]
  set side [lindex [lsort -integer -stride 2 -index 1 [list \
    south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}] \
    west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}]]] 0]
  lassign [ring_box $net $side] ring ring_layer
  if {$ring eq {}} {
    error "pdn: no [$net getName] ring on the $side side"
  }
  set layer [expr {[$net getName] eq "VSS" && $side in {south north} ? "TopMetal1" : "TopMetal2"}]

  # strap span across the side, from the rail to the far edge of the ring
  lassign $rail rx1 ry1 rx2 ry2
  lassign $ring gx1 gy1 gx2 gy2
  switch $side {
    south {set across [list $ry1 $gy2]}
    north {set across [list $gy1 $ry2]}
    west {set across [list $rx1 $gx2]}
    east {set across [list $gx1 $rx2]}
  }
  set spacing [[$tech findLayer $layer] getSpacing]
  set others [layer_wires $net $layer 0]
  set own [layer_wires $net $layer 1]
  set found {}
  for {set width $strap_width} {$width >= $strap_least && $found eq {}} {incr width -$via_pitch} {
    set along_low [expr {$side in {south north} ? $px1 : $py1}]
    set along_high [expr {$side in {south north} ? $px2 : $py2}]
    set centre [expr {($along_low + $along_high) / 2}]
    for {set shift 0} {$shift <= ($along_high - $along_low - $width) / 2 && $found eq {}} {incr shift 500} {
      foreach start [list [expr {$centre - $width / 2 + $shift}] [expr {$centre - $width / 2 - $shift}]] {
        if {$side in {south north}} {
          set strap [list $start [lindex $across 0] [expr {$start + $width}] [lindex $across 1]]
        } else {
          set strap [list [lindex $across 0] $start [lindex $across 1] [expr {$start + $width}]]
        }
        lassign $strap sx1 sy1 sx2 sy2
        set keep [list [expr {$sx1 - $spacing}] [expr {$sy1 - $spacing}] [expr {$sx2 + $spacing}] [expr {$sy2 + $spacing}]]
        set clear 1
        foreach other $others {
          if {[overlap $keep $other] ne {}} {
            set clear 0
            break
          }
        }
        foreach wire $own {
          if {$clear && [overlap $keep $wire] ne {} && ![touches $strap $wire]} {
            set clear 0
          }
        }
        if {$clear} {
          set found $strap
          break
        }
      }
    }
  }
  if {$found eq {}} {
    error "pdn: no clear strap from [$inst getName] to its ring"
  }

  # strap, vias where it changes layer, and the net's pin on the pad
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$tech findLayer $layer] {*}$found IOWIRE
  if {$rail_layer ne $layer} {
    add_vias $wire [overlap $found $rail]
  }
  if {$ring_layer ne $layer} {
    add_vias $wire [overlap $found $ring]
  }
  set pin_box [overlap $found $rail]
  if {$layer ne "TopMetal2"} {
    odb::dbSBox_create $wire [$tech findLayer TopMetal2] {*}$pin_box IOWIRE
    add_vias $wire $pin_box
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer TopMetal2] {*}$pin_box
  $bpin setPlacementStatus FIRM
  incr straps
  puts [format "pdn: %-18s %-5s %-6s %s strap %.1f um wide" [$inst getName] $side [$net getName] $layer \
    [expr {double([expr {$side in {south north} ? [lindex $found 2] - [lindex $found 0] : [lindex $found 3] - [lindex $found 1]}]) / $dbu}]]
}
if {$straps != 10} {
  error "pdn: $straps supply pad straps, 10 expected"
}

save_stage 5_pdn
