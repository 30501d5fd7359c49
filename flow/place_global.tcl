source [file join [file dirname [info script]] settings.tcl]

load_stage 5_pdn
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# output pads driven straight from their register or clock buffer
# Repairs must not buffer these nets, since the RMII output budget assumes
# that the reference and data pads of a side see the same path.
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm c2p]
  if {[[$inst getMaster] isPad] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 1
  }
}

# test clock controller at the core centre
# The clock trunk runs from the pad to this point, and the four group gates
# start their subtrees from it, so each subtree reaches its own quarter of the
# die about equally fast.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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

# first placement, for the scan stitch
# Scan inputs are still open here, so the scan enable and the chains pull no
# flop towards the test controller.
global_placement -timing_driven -density $place_density

save_stage 6_place_global
