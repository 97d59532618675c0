include = ["signoff/eisack_eco2.limits.toml", "signoff/eisack_common.toml"]
design = "design.json"

# The scan capture ECO's layout, made from the noise ECO's routed database and the chip's synthesis
[vars]
results = "build/eisack_eco2"

[files]
synth = "build/eisack/synth.v"
def = "$results/final.def"
gds = "$results/eisack.gds"

# SCAN CAPTURE
# One pulse of the 20 MHz scan clock with scan_en low. The clock muxes put every domain on clk and rst_n
# drives every reset through the bypass, so the mode times the paths between the clk, rx_clk and spi_sclk trees
# and the reset trees, which no other mode does.
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.port]]
name = ["rst_n", "rx_data*", "spi_cs_n", "spi_mosi"]
modes = ["capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["irq", "tx_clk", "tx_data*", "spi_miso"]
modes = ["capture"]
output_ns = [0.0, 10.0]

# In capture the reset synchronizers are bypassed and every domain runs on clk, so rst_n reaches every reset pin
# through the bypass multiplexers. It is a tester input, held high through the pattern and timed against clk for
# recovery and removal.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test mode drives every flop reset from rst_n through the bypass, and the tester holds it high through load, capture and unload"

# FROZEN
# The ECO adds and resizes cells for the capture mode's timing and routes their nets again, so the logic, the
# clock trees, the pins, the outline and every cell's place stay as they were in the noise ECO's final layout.
[frozen]
start = "build/eisack_eco1/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# RELEASE 1.1 MARGINS
# No figure may fall behind run J of release 1.1 by more than these tolerances: 10 ps of setup and hold slack in
# the modes of release 1.1 at the slow and fast corners, 0.2 mV of static drop per rail, 0.2 points of
# utilization either way. The capture mode is held to the limits alone.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.7969

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.3811

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 4.0293

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.1065

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.7969

[[goal]]
figure = "hold_slack_bist_slow_1p08V_125C_ns"
min = 0.3811

[[goal]]
figure = "setup_slack_bist_fast_1p32V_m40C_ns"
min = 4.0293

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.1065

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 8.6356

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.3809

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 11.9525

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.1065

# Worst static drop of VDD and VSS at the virus current, and utilization
[[goal]]
figure = "ir_drop_mv"
max = 2.415

[[goal]]
figure = "utilisation_pct"
min = 56.02
max = 56.42
