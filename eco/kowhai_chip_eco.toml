include = "signoff/kowhai_chip.limits.toml"
name = "kowhai_chip-eco"
design = "$source/design.json"
patience = 3

# the patched copy and the layout of a trial can be named with -D source=DIR,
# -D synth=DIR and -D layout=DIR
[vars]
source = "build/eco"
synth = "build/kowhai_chip_eco/synth"
layout = "build/kowhai_chip_eco/final"

[files]
synth = "$synth/kowhai_chip.v"
def = "$layout/kowhai_chip.def"
gds = "$layout/kowhai_chip.gds"

# The release 1.6 change is wired on spare cells of release 1.5. No cell is
# added, removed, moved or resized, and only the nets whose pins change are
# routed again, on Metal1 to Metal4.
[frozen]
start = "build/kowhai_chip/final/kowhai_chip.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_4_3_0"]
reason = "spare_4_3_0, a spare sg13g2_dfrbpq_1 held in reset, becomes the active_low bit of IRQ_ENABLE and so a new sink of the IRQ_ENABLE gate's leaf clock clknet_leaf_1__000949_"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 14 nets whose pins the edit list changes: four new nets, the spare
# group's four tie nets and six nets of the logic (the clock leaf, a reset,
# req_wdata[31] and three data nets)
[[goal]]
figure = "nets_rerouted"
max = 14

# the kit's extra rules run as well (over an hour on this 9 mm2 die, alongside
# the RTL comparison); a release run of over 10,000 cells leaves them out
[decks]
extra_rules = true

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/kowhai_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kowhai_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kowhai_chip_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# core power at full line rate, pads apart: 10% below the 39.81 mW of release
# 1.4 (79.43 mW less 39.62 mW of pads, sign-off's power check on run 12)
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 35.83

# the flow reads the platform's technology, cell and bond pad views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# scan chains go in and out through the RMII pads of the same port; the
# tester changes every scan input within 5 ns after the last group pulse
[[timing.port]]
name = "rmii*_rxd*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "rmii*_txd*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# every output pin carries 10 pF, counted at the pin with the pad's own
# capacitance, which the bidirectional mdio pad adds to its port's load
[[timing.port]]
name = "rmii*"
load_ff = 10000

[[timing.port]]
name = "mdc"
load_ff = 10000

[[timing.port]]
name = "irq"
load_ff = 10000

[[timing.port]]
name = "pps"
load_ff = 10000

[[timing.port]]
name = "spi_miso"
load_ff = 10000

[[timing.port]]
name = "mdio"
load_ff = 9780

# The scan enable pins of the scan flops and the test enables of the clock
# gates are held low as well. They hang on the test clock controller's scan
# enable register, whose start state is free in the comparison, so the pads
# alone do not reach them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_sdf*/SCE" = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after the floorplan"

# activity of the full-rate load on every port, between the figures the run prints
[power]
corner = "slow_1p08V_125C"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# no chain crosses a group, so no lockup latch stands in the layout, and an
# [[allow]] entry for them would match nothing

# the output pads' Liberty limits (0.6 to 2.6 pF, 1.2 ns) lie below the board's
# 10 pF, which their delay tables cover
[[timing.macro_pin]]
name = ["u_pad_rmii*_txd*.u_cell/pad", "u_pad_rmii*_tx_en.u_cell/pad", "u_pad_rmii_refclk_*.u_cell/pad", "u_pad_mdc.u_cell/pad", "u_pad_mdio.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_pps.u_cell/pad"]
reason = "board load of 10 pF on every output pad, inside the range of the pad's delay tables"

# test modes: the tester holds these pins static around each capture pulse
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "spi_cs_n", "spi_mosi", "rmii*_crs_dv", "rmii*_rx_er", "rmii*_rxd*"]
reason = "in test modes reset bypasses its synchronizer and the tester holds reset, chip select, MOSI and the RMII receive pins static, scan-in aside, around each capture pulse"

# functional mode
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "rst_n clears the SPI domain asynchronously; SCLK does not run freely, so that domain has no reset synchronizer, and rst_n must be released at least 1 us before spi_cs_n falls"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "chip reset, released through the core's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.bit_count*", "u_core.u_spi_slave.shift_reg*", "u_core.u_spi_slave.frame_*", "u_core.u_spi_slave.read_ready", "u_core.u_spi_slave.spi_miso", "u_core.u_spi_slave.status_*"]
reason = "chip select high clears the SPI transfer state asynchronously; the pin is timed against SCLK, and its release as a recovery path"

[[crossing]]
scheme = "reset"
from = ["spi_cs_n"]
reason = "chip select high arms the SPI slave after a reset, through a synchronizer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["mdio"]
reason = "MDIO read data from the PHY, an outside pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_spi_slave.ack_toggle", "u_core.u_spi_slave.armed", "u_core.sweep_done"]
reason = "request and acknowledge toggles of the SPI handshake, the armed flag and the sweep status, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.hold_addr", "u_core.u_spi_slave.hold_wdata", "u_core.u_spi_slave.hold_write"]
reason = "command, address and data held in the SPI domain, taken by the core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.resp_data", "u_core.u_spi_slave.resp_refused"]
reason = "read data and refusal held in the core, loaded into the SPI shift register only after the synchronized acknowledge toggle"
