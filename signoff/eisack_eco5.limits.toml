kind = "block"
kit = "ihp-sg13g2"

# an ECO on the routed database of a release from 1.5 on: the limits of ECO 2 to ECO 4, unchanged
# about 32,000 cells planned; ceiling at twice that
cells = 64000

[limits]
# 2% per rail at 1.25 times the virus current; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# power virus at the slow corner
[power]
mode = "func"
corner = "slow_1p08V_125C"
workload = "test=virus"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
# scan shift and scan capture run on the tester's 20 MHz clock
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.5734
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "bist"]
period_ns = 25.7202
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 25.7202
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# RECEIVE LINE
[[timing.port]]
name = "rx_data*"
modes = ["func", "bist"]
input_ns = [2.0, 11.0]

# TRANSMIT LINE
[[timing.port]]
name = "tx_data*"
modes = ["func", "bist"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "tx_*"
load_ff = 10000

# SPI
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]

# THROUGHPUT
[[goal]]
figure = "bench_tx_cycles_per_word"
max = 3.0

[[goal]]
figure = "bench_rx_cycles_per_word"
max = 3.0

# OUTLINE
# fixed at RTL freeze: die 2243.52 x 2759.40 um for 56% utilization of a 1524.48 x 2033.64 um core
[[goal]]
figure = "die_area_um2"
max = 6190770
