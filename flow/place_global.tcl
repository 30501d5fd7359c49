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

proc pad_side {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [lindex [lsort -integer -stride 2 -index 1 [list \
    south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}] \
    west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}]]] 0]
}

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
