source [file join [file dirname [info script]] kowhai_chip_common.sdc]

# group clocks
# in shift, gate g passes the core pulse of cycle 4k+g, so each group runs at
# 40 ns and 10 ns after the group before it
foreach group {0 1 2 3} {
  set rise [expr {2 * $group + 1}]
  create_generated_clock -name scan_g$group -source [get_ports clk] -master_clock clk \
    -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] \
    [get_pins u_core.u_test_clock.u_gate$group.u_cell/GCLK]
}

# shift mode
# the tester drives test_mode and scan_en high for the whole shift, and holds
# rst_n high so that no chain is cleared while it shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] kowhai_chip_test.sdc]
