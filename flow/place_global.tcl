source [file join [file dirname [info script]] settings.tcl]

load_stage 5_pdn
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# rmii pads driven straight from their register or clock buffer
# Repairs must not buffer these nets, since the RMII output budget assumes
# that the reference and data pads of a side see the same path. The other
# output pads are left to repair.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm c2p]
  if {[[$inst getMaster] isPad] && [string match u_pad_rmii* [$inst getName]] \
      && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 1
  }
}

# rmii registers at their pads
# The reference leaves each divider through its buffer and pad, and the
# receive data is timed against that reference at the pad, so every
# nanosecond between the divider and its pad is lost from the receive setup
# budget. The divider register and its buffer stand in the core row in front
# of the reference pad, and the buffer takes the register's output itself
# rather than the inverted copy that also steers the ports. The receive and
# transmit registers of every port stand in front of their own pads. All of
# them are fixed before placement.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "place_global: no row at [expr {double($y) / $::dbu}]"
}

# the given cells side by side in front of a pad, or one above the other on
# the west and east sides
proc place_at_pad {pad cells} {
  set box [$pad getBBox]
  set side [pad_side $pad]
  set total 0
  foreach cell $cells {
    set total [expr {$total + [[$cell getMaster] getWidth]}]
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2 - $total / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[$::core xMin] + round(double($centre_x - [$::core xMin]) / $::site_dbu) * $::site_dbu}]
  set y [expr {[$::core yMin] + round(double($centre_y - [$::core yMin]) / $::row_dbu) * $::row_dbu}]
  switch $side {
    north {set y [expr {[$::core yMax] - $::row_dbu}]}
    south {set y [$::core yMin]}
    west {set x [$::core xMin]}
  }
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if {$side eq "east"} {
      set x [expr {[$::core xMin] + (([$::core xMax] - $width - [$::core xMin]) / $::site_dbu) * $::site_dbu}]
    }
    $cell setOrient [row_orient $y]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    if {$side in {north south}} {
      set x [expr {$x + $width}]
    } else {
      set y [expr {$y + $::row_dbu}]
    }
  }
}

proc find_register {prefix} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name] && [$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
  }
  error "place_global: no register $prefix"
}

set fixed 0
foreach side {w e n5 n6} {
  set pad [$block findInst u_pad_rmii_refclk_$side.u_cell]
  set buffer [$block findInst u_core.u_rmii_div_$side.u_refclk_buffer.u_cell]
  set divider [find_register "u_core.u_rmii_div_$side.div_q\$"]
  set divider_net [[$divider findITerm Q] getNet]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $divider_net
  $divider_net setDoNotTouch 1
  place_at_pad $pad [list $buffer $divider]
  incr fixed 2
}
foreach port {0 1 2 3 4 5 6 7} {
  foreach {pin register} {rxd0 rxd_sample[0] rxd1 rxd_sample[1] crs_dv crs_sample rx_er error_sample} {
    set pad [$block findInst u_pad_rmii${port}_$pin.u_cell]
    place_at_pad $pad [list [find_register "u_core.u_rx_port$port.u_receiver.$register\$"]]
    incr fixed
  }
  foreach pin {txd0 txd1 tx_en} {
    set pad [$block findInst u_pad_rmii${port}_$pin.u_cell]
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    place_at_pad $pad [list [$driver getInst]]
    incr fixed
  }
}
puts "place_global: $fixed rmii registers and buffers fixed at their pads"

# transmit logic at its pads
# Every transmit side reads the same buffer, link and gate control buses, so
# wire length alone draws the eight of them into one cluster east of the
# core centre, whatever their pads. The transmit logic of each west and east
# port is fenced in the rows beside the macros in front of its own pads.
# The receive sides stay free, since their requests go to arbiters at the
# centre, and so do the north ports, whose nets could only cross the bank
# row through its 42 um channels. Synthesis names only the registers, so a
# logic cell joins a port's fence when every register, memory and pad that
# its output reaches belongs to that transmit side or to the pads.
proc unit_of {inst} {
  if {[[$inst getMaster] isPad]} {
    return pad
  }
  return [join [lrange [split [string map {\\ {}} [$inst getName]] .] 0 1] .]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad] || [$inst findITerm CLK] ne "NULL"}]
}

proc reached_units {inst} {
  if {[dict exists $::reached $inst]} {
    return [dict get $::reached $inst]
  }
  dict set ::reached $inst {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[is_endpoint $load]} {
        dict set units [unit_of $load] 1
      } else {
        foreach unit [reached_units $load] {
          dict set units $unit 1
        }
      }
    }
  }
  set units [dict keys $units]
  dict set ::reached $inst $units
  return $units
}

set reached {}
set fence_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} {
    continue
  }
  if {[is_endpoint $inst]} {
    set units [list [unit_of $inst]]
  } else {
    set units [reached_units $inst]
  }
  set units [lsearch -all -inline -not -exact $units pad]
  if {[llength $units] == 1 && [regexp {^u_core\.u_tx_port(\d)$} [lindex $units 0] -> port]} {
    dict lappend fence_cells $port $inst
  }
}

# Each fence is centred on the port's pads and reaches into the core up to
# tx_fence_depth, or to the halo of a macro that stands nearer the edge, in
# slices cut at the macros' edges. Its height keeps the logic at about the
# placement density, since a looser fence spread the frame reader's gated
# registers and lengthened their clock leaves.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set depth_dbu [expr {round($tx_fence_depth * $dbu)}]
set fence_half_dbu [expr {round($tx_fence_height / 2 * $dbu)}]

foreach port $tx_fence_ports {
  set low {}
  set high {}
  foreach pin {rxd0 rxd1 crs_dv rx_er txd0 txd1 tx_en} {
    set pad [$block findInst u_pad_rmii${port}_$pin.u_cell]
    set side [pad_side $pad]
    set box [$pad getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$low eq "" || $centre < $low} {set low $centre}
    if {$high eq "" || $centre > $high} {set high $centre}
  }
  if {$side ni {west east}} {
    error "place_global: port $port has its pads on the $side side"
  }
  set centre [expr {($low + $high) / 2}]
  set low [expr {max([$core yMin], $centre - $fence_half_dbu)}]
  set high [expr {min([$core yMax], $centre + $fence_half_dbu)}]
  set cuts [list $low $high]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    foreach y [list $y0 $y1] {
      if {$y > $low && $y < $high} {
        lappend cuts $y
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set region [odb::dbRegion_create $block tx_port$port]
  $region setRegionType INCLUSIVE
  set rows 0.0
  foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
    set depth $depth_dbu
    foreach macro $macro_boxes {
      lassign $macro mx0 my0 mx1 my1
      if {$my0 < $y1 && $my1 > $y0} {
        if {$side eq "west"} {
          set depth [expr {min($depth, $mx0 - [$core xMin])}]
        } else {
          set depth [expr {min($depth, [$core xMax] - $mx1)}]
        }
      }
    }
    if {$side eq "west"} {
      odb::dbBox_create $region [$core xMin] $y0 [expr {[$core xMin] + $depth}] $y1
    } else {
      odb::dbBox_create $region [expr {[$core xMax] - $depth}] $y0 [$core xMax] $y1
    }
    set rows [expr {$rows + double($depth) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region tx_port$port]
  set area 0.0
  foreach inst [dict get $fence_cells $port] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "place_global: transmit side of port %d, %d cells of %.0f um2 in %.0f um2 of rows beside the %s pads (%.2f)" \
    $port [llength [dict get $fence_cells $port]] $area $rows $side [expr {$area / $rows}]]
}

# test clock controller at the core centre
# The clock trunk runs from the pad to this point, and the four group gates
# start their subtrees from it, so each subtree reaches its own quarter of the
# die about equally fast.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {round($controller_region / 2 * $dbu)}]
set region [odb::dbRegion_create $block test_clock_controller]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region test_clock_controller]
set members 0
foreach inst [$block getInsts] {
  if {[string match *u_test_clock* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "place_global: $members cells of the test clock controller kept at the core centre"

# synchronizer stages joined directly
# Timing-driven placement may keep the buffers that its resizing inserts, and a
# buffer between two synchronizer stages would break the crossing's structure.
set sync_nets 0
foreach inst [$block getInsts] {
  if {[string match *stage1* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
    incr sync_nets
  }
}
puts "place_global: $sync_nets synchronizer nets kept from buffering"

# first placement, for the scan stitch
# Scan inputs are still open here, so the scan enable and the chains pull no
# flop towards the test controller.
global_placement -timing_driven -density $place_density

save_stage 6_place_global
