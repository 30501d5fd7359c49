source [file join [file dirname [info script]] kowhai_chip_common.sdc]

# rmii reference clocks
# each divided clock sits on the buffer behind its divider register, and each
# forwarded clock on its pad. Both stay propagated before the tree too, so the
# pad delay of the reference is counted against the pad delay of its data
foreach side {w e n5 n6} {
  create_generated_clock -name rmii_div_$side -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_core.u_rmii_div_$side.u_refclk_buffer.u_cell/X]
  create_generated_clock -name rmii_refclk_$side -source [get_pins u_core.u_rmii_div_$side.u_refclk_buffer.u_cell/X] \
    -master_clock rmii_div_$side -divide_by 1 [get_ports rmii_refclk_$side]
  set_propagated_clock [get_clocks [list rmii_div_$side rmii_refclk_$side]]
}

# spi clock
create_clock -name spi_sclk -period 80 [get_ports spi_sclk]

# functional mode
# the tester pins are strapped low on the board, which also steers the SPI
# clock mux to the inverted SCLK
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_enable samples scan_en & test_mode through two registers, so it holds 0
# in this mode once reset has released and the quiet window has passed; without
# it the scan data pins of every flop would be timed as live paths
set_case_analysis 0 [get_pins {u_core.u_test_clock.scan_enable$_DFF_PN0_/Q}]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# rmii receive
set rmii_inputs {
  w  {0 1 2}
  e  {7 3 4}
  n5 {5}
  n6 {6}
}
foreach {side ports} $rmii_inputs {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_ports [list rmii${port}_rxd* rmii${port}_crs_dv rmii${port}_rx_er]]
  }
  set_input_delay -clock rmii_refclk_$side -max 10.0 $pins
  set_input_delay -clock rmii_refclk_$side -min 2.0 $pins
}

# the receive registers load only on the core edge at which rmii_sample is
# high, one reference period after the edge that launched the data, so setup
# is checked at the second core edge and hold at the launching one
set_multicycle_path -setup 2 -end -from [get_clocks rmii_refclk_*] -to [get_clocks clk]
# hold stays on the launching edge of the sampled dibit
set_multicycle_path -hold 1 -end -from [get_clocks rmii_refclk_*] -to [get_clocks clk]

# rmii transmit
foreach {side ports} $rmii_inputs {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_ports [list rmii${port}_txd* rmii${port}_tx_en]]
  }
  set_output_delay -clock rmii_refclk_$side -max 8.0 $pins
  set_output_delay -clock rmii_refclk_$side -min 0.0 $pins
}

# the transmit registers load only on the core edge at which rmii_launch is
# high, half a reference period after the reference rises, so the data never
# changes on the edge that the PHY samples. Hold is checked against the launch
# edge after the rising reference edge
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to [get_clocks rmii_refclk_*]

# spi
set_input_delay -clock spi_sclk -max 32.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -clock_fall -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_miso]

# the request and acknowledge toggles cross through two-register synchronizers,
# and the held command, address and data are read only after them. One core
# period bounds the skew of the held words against the toggle
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# no hold relation between the unrelated SCLK and core clocks
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# the same bound from the core back to the SPI domain
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# no hold relation in this direction either
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# spi_cs_n also enters the core through a synchronizer. Its bound adds one core
# period to the 32 ns input delay that the path already carries
set_max_delay 42.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# reset
# rst_n is asynchronous to every clock. Its release reaches the core registers
# only through the reset synchronizer, and reaches the SPI registers at least
# 1 us before spi_cs_n falls, so only the delay to each clear pin is bounded
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]

# management and status
# MDIO input is asynchronous and reaches only a synchronizer. Its bound of two
# core periods also covers what the master drives and reads back through the
# pad
set_max_delay 20.0 -ignore_clock_latency -through [get_pins u_pad_mdio.u_cell/p2c]

# the specification gives these pins no budget. MDC and MDIO move at most once
# in 20 core cycles, and IRQ and PPS are read by software, so the 4 mA pads are
# bounded at two core periods from their registers
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {irq pps mdc mdio}]
