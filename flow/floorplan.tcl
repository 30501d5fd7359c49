source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $netlist
link_design $design_name

# area entering global placement
# Flops are counted at the size of their scan twin, since the core is sized
# for the netlist after the scan swap and the swap comes after this stage.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline frozen with the RTL
# The die and core were sized once, on the netlist at RTL freeze, for the
# target utilization, and every later netlist is placed in the same outline.
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site CoreSite
puts [format "floorplan: die %.0f um square, core at (%.2f, %.2f)" $die_side $core_x $core_y]

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 1_floorplan
