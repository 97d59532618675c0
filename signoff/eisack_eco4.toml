include = ["signoff/eisack_eco4.limits.toml", "signoff/eisack_common.toml"]
design = "design.json"

# The spare ECO's layout, made from the decap ECO's routed database and the chip's synthesis
[vars]
results = "build/eisack_eco4"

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
# The ECO puts spare clusters in place of decaps and fill, and routes their ties, so the logic, the clock
# trees, the pins, the outline and every other cell's place stay as they were in release 1.4.
[frozen]
start = "build/eisack_eco3/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The decaps and fill that the spares displace are not counted as changes, so only the spares are listed.
except = ["SPARE_*"]
reason = "spare cells for metal-only fixes, with their tie cells and tie nets, take the place of decaps and fill; no spare reaches a logic cell or an output"

# RELEASE 1.4 MARGINS
# No figure may fall behind run M of release 1.4 by more than these tolerances: 10 ps of setup and hold
# slack in every mode at every corner, 0.2 mV of static drop per rail, and utilization up to 56.5%, where
# the routed design still reads 56%.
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
max = 2.53

[[goal]]
figure = "utilisation_pct"
max = 56.5
