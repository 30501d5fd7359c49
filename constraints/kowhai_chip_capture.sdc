source [file join [file dirname [info script]] kowhai_chip_common.sdc]

# group clocks
# in capture, all four gates pass the same core pulse once in four cycles
foreach group {0 1 2 3} {
  create_generated_clock -name scan_g$group -source [get_ports clk] -master_clock clk \
    -edges {1 2 9} [get_pins u_core.u_test_clock.u_gate$group.u_cell/GCLK]
}

# capture mode
# the tester holds test_mode high and scan_en low for the capture pulse
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_enable samples scan_en & test_mode through two registers, so it holds 0
# in this mode once reset has released and the quiet window has passed; without
# it the scan data pins of every flop would be timed as live paths
set_case_analysis 0 [get_pins {u_core.u_test_clock.scan_enable$_DFF_PN0_/Q}]

source [file join [file dirname [info script]] kowhai_chip_test.sdc]
