include = ["signoff/eisack_eco3.limits.toml", "signoff/eisack_common.toml"]
design = "design.json"

# The decap ECO's layout, made from the scan capture ECO's routed database and the chip's synthesis
[vars]
results = "build/eisack_eco3"

[files]
synth = "build/eisack/synth.v"
def = "$results/final.def"
gds = "$results/eisack.gds"

# SCAN CAPTURE
# One pulse of the 20 MHz scan clock with scan_en low, as in release 1.2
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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test mode drives every flop reset from rst_n through the bypass, and the tester holds it high through load, capture and unload"

# FROZEN
# The ECO replaces fill with decaps and routes again only nets whose Metal1 meets a decap, so the logic, the
# clock trees, the pins, the outline and every logic cell's place stay as they were in release 1.2.
[frozen]
start = "build/eisack_eco2/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# RELEASE 1.3 MARGINS
# No figure may fall behind run L of release 1.3 by more than these tolerances: 10 ps of setup and hold
# slack in every mode at every corner, 0.2 mV of static drop per rail, 0.2 points of utilization either way.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.7969

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.3811

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 3.0315

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.2197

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
figure = "setup_slack_bist_typ_1p20V_25C_ns"
min = 3.0315

[[goal]]
figure = "hold_slack_bist_typ_1p20V_25C_ns"
min = 0.2197

[[goal]]
figure = "setup_slack_bist_fast_1p32V_m40C_ns"
min = 4.0293

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.1065

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 8.6357

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.3810

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 10.8645

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.2197

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 11.9526

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.1066

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 8.6356

[[goal]]
figure = "hold_slack_capture_slow_1p08V_125C_ns"
min = 0.3810

[[goal]]
figure = "setup_slack_capture_typ_1p20V_25C_ns"
min = 10.8645

[[goal]]
figure = "hold_slack_capture_typ_1p20V_25C_ns"
min = 0.2117

[[goal]]
figure = "setup_slack_capture_fast_1p32V_m40C_ns"
min = 11.9526

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.1064

# Worst static drop of VDD and VSS at the virus current, and utilization
[[goal]]
figure = "ir_drop_mv"
max = 2.415

[[goal]]
figure = "utilisation_pct"
min = 56.02
max = 56.42
