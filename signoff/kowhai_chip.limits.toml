kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # a ceiling, twice the 31,000 estimate

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the measured load, since static drop is linear in it

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "scan_g*"
modes = ["shift", "capture"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rmii_*"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 80
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "rmii*_rxd*"
modes = ["func"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "rmii*_crs_dv"
modes = ["func"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "rmii*_rx_er"
modes = ["func"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "rmii*_txd*"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "rmii*_tx_en"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "rmii_refclk_*"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 32.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 32.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 50.0]        # against the falling edge, so valid 80 - 50 = 30 ns after it

[[goal]]
figure = "bench_cycles_per_byte"
max = 8.0

# the outline frozen with the RTL: a 2,232 um core at 53% starting utilization
# and 360 um from core to die edge on each side, so a 2,954 um square die
[[goal]]
figure = "die_area_um2"
max = 8726116.0
