set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan ports
# Chain k ends in the register behind rmiik_txd[0], so each scan output is
# timed against the group of that register, as the RTL clocks it. The
# transmit sides of ports 2 and 4 shift in g3. The tester changes every scan
# input once a shift cycle, within 5 ns after the last group pulse, so the
# inputs are timed against g3.
set port_groups {0 0  1 0  2 3  7 1  3 1  4 3  5 2  6 2}
foreach {port group} $port_groups {
  set scan_out [get_ports "rmii${port}_txd\[0\]"]
  set_output_delay -clock scan_g$group -max 10.0 $scan_out
  set_output_delay -clock scan_g$group -min 0.0 $scan_out
}
set scan_in [get_ports "rmii*_rxd\[0\]"]
set_input_delay -clock scan_g3 -max 5.0 $scan_in
set_input_delay -clock scan_g3 -min 0.0 $scan_in

# the functional data pin of the receive register behind each scan-in pad is
# never captured in these modes: shift takes the scan data pin, and the tester
# holds the pin through the capture pulse, so only the scan path keeps a hold check
set_false_path -hold -from [get_ports "rmii*_rxd\[0\]"] -to [get_pins "u_core.u_rx_port*.u_receiver.rxd_sample\[0\]*/D"]

# scan enable tree
# after each change of scan_enable the controller passes no group pulse for
# four core cycles, so every scan flop and clock gate has four core periods to
# see the new value. The controller's testbench asserts that window
set scan_enable_register [get_cells u_core.u_test_clock.scan_enable*]
set scan_enable_pins [concat [get_pins -hierarchical */SCE] [get_pins u_core.u_test_clock.u_gate*.u_cell/GATE]]
set_multicycle_path -setup 4 -start -from $scan_enable_register -to $scan_enable_pins
# hold is checked at the change edge itself
set_multicycle_path -hold 3 -start -from $scan_enable_register -to $scan_enable_pins

# other pins
# the tester changes the remaining pins only in the quiet cycles between shift
# and capture and holds them through every pulse, so their paths are only
# bounded, inputs at one core period and the slow 4 mA outputs at two
set other_inputs [get_ports {rst_n spi_cs_n spi_mosi mdio rmii*_rxd[1] rmii*_crs_dv rmii*_rx_er}]
set other_outputs [get_ports {rmii*_txd[1] rmii*_tx_en rmii_refclk_* spi_miso irq pps mdc mdio}]
set_max_delay 10.0 -ignore_clock_latency -from $other_inputs
# two core periods for the outputs
set_max_delay 20.0 -ignore_clock_latency -to $other_outputs
