source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

# pad supplies
add_global_connection -net VDD -inst_pattern {u_pad_.*} -pin_pattern {^vdd$} -power
add_global_connection -net VSS -inst_pattern {u_pad_.*} -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -inst_pattern {u_pad_.*} -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern {u_pad_.*} -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr {$bondpad_depth + $seal_ring_space}]

# south, west to east
# The clock pad comes first, beside the south-west corner.
place_pads -row IO_SOUTH \
  u_pad_clk.u_cell u_pad_rst_n.u_cell u_pad_test_mode.u_cell u_pad_scan_en.u_cell u_pad_iovdd_s.u_cell u_pad_vdd_s.u_cell \
  u_pad_spi_sclk.u_cell u_pad_spi_cs_n.u_cell u_pad_spi_mosi.u_cell u_pad_spi_miso.u_cell u_pad_vss_s.u_cell u_pad_iovss_s.u_cell \
  u_pad_irq.u_cell u_pad_pps.u_cell

# west, south to north
place_pads -row IO_WEST \
  u_pad_iovdd_w.u_cell \
  u_pad_rmii1_rxd0.u_cell u_pad_rmii1_rxd1.u_cell u_pad_rmii1_crs_dv.u_cell u_pad_rmii1_rx_er.u_cell \
  u_pad_rmii1_txd0.u_cell u_pad_rmii1_txd1.u_cell u_pad_rmii1_tx_en.u_cell \
  u_pad_vdd_w.u_cell \
  u_pad_rmii0_rxd0.u_cell u_pad_rmii0_rxd1.u_cell u_pad_rmii0_crs_dv.u_cell u_pad_rmii0_rx_er.u_cell \
  u_pad_rmii0_txd0.u_cell u_pad_rmii0_txd1.u_cell u_pad_rmii0_tx_en.u_cell \
  u_pad_rmii_refclk_w.u_cell \
  u_pad_rmii2_rxd0.u_cell u_pad_rmii2_rxd1.u_cell u_pad_rmii2_crs_dv.u_cell u_pad_rmii2_rx_er.u_cell \
  u_pad_rmii2_txd0.u_cell u_pad_rmii2_txd1.u_cell u_pad_rmii2_tx_en.u_cell \
  u_pad_vss_w.u_cell u_pad_iovss_w.u_cell

# east, south to north
place_pads -row IO_EAST \
  u_pad_iovdd_e.u_cell \
  u_pad_rmii3_rxd0.u_cell u_pad_rmii3_rxd1.u_cell u_pad_rmii3_crs_dv.u_cell u_pad_rmii3_rx_er.u_cell \
  u_pad_rmii3_txd0.u_cell u_pad_rmii3_txd1.u_cell u_pad_rmii3_tx_en.u_cell \
  u_pad_vdd_e.u_cell \
  u_pad_rmii7_rxd0.u_cell u_pad_rmii7_rxd1.u_cell u_pad_rmii7_crs_dv.u_cell u_pad_rmii7_rx_er.u_cell \
  u_pad_rmii7_txd0.u_cell u_pad_rmii7_txd1.u_cell u_pad_rmii7_tx_en.u_cell \
  u_pad_rmii_refclk_e.u_cell \
  u_pad_rmii4_rxd0.u_cell u_pad_rmii4_rxd1.u_cell u_pad_rmii4_crs_dv.u_cell u_pad_rmii4_rx_er.u_cell \
  u_pad_rmii4_txd0.u_cell u_pad_rmii4_txd1.u_cell u_pad_rmii4_tx_en.u_cell \
  u_pad_vss_e.u_cell u_pad_iovss_e.u_cell

# north, west to east
place_pads -row IO_NORTH \
  u_pad_iovdd_n.u_cell u_pad_vdd_n0.u_cell \
  u_pad_rmii5_rxd0.u_cell u_pad_rmii5_rxd1.u_cell u_pad_rmii5_crs_dv.u_cell u_pad_rmii5_rx_er.u_cell \
  u_pad_rmii5_txd0.u_cell u_pad_rmii5_txd1.u_cell u_pad_rmii5_tx_en.u_cell \
  u_pad_rmii_refclk_n5.u_cell u_pad_vss_n0.u_cell u_pad_mdc.u_cell u_pad_mdio.u_cell u_pad_vdd_n1.u_cell u_pad_rmii_refclk_n6.u_cell \
  u_pad_rmii6_rxd0.u_cell u_pad_rmii6_rxd1.u_cell u_pad_rmii6_crs_dv.u_cell u_pad_rmii6_rx_er.u_cell \
  u_pad_rmii6_txd0.u_cell u_pad_rmii6_txd1.u_cell u_pad_rmii6_tx_en.u_cell \
  u_pad_vss_n1.u_cell u_pad_iovss_n.u_cell

# no two pads may abut
# Each pad is taken to the side of the die edge nearest to it, and the pads
# of a side must leave a gap between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set spans {south {} north {} west {} east {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "PAD_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
  if {$side in {south north}} {
    dict lappend spans $side [list [$box xMin] [$box xMax] [$inst getName]]
  } else {
    dict lappend spans $side [list [$box yMin] [$box yMax] [$inst getName]]
  }
}
dict for {side side_spans} $spans {
  set side_spans [lsort -integer -index 0 $side_spans]
  for {set index 1} {$index < [llength $side_spans]} {incr index} {
    if {[lindex $side_spans $index 0] <= [lindex $side_spans $index-1 1]} {
      error "pads: [lindex $side_spans $index-1 2] abuts [lindex $side_spans $index 2]"
    }
  }
}

# corners and fillers
# Pads are spread along each side, so a filler stands between every two of
# them, the supply pads included, whose layout breaks the kit's rules where
# it abuts another pad.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row \
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads outside every pad cell
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_depth}]] u_pad_*
remove_io_rows

# signal ports on Metal5
# The bond pad carries every metal, and the port of a signal is drawn on
# Metal5 inside it, since no signal may stand above Metal5. Supply ports
# stay on TopMetal2.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set new_pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $new_pin $port_layer {*}$box
    }
    $new_pin setPlacementStatus FIRM
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} {
    $inst setPlacementStatus FIRM
  }
}
global_connect

save_stage 2_pads
