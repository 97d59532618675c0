include = ["signoff/eisack_eco1.limits.toml", "signoff/eisack_common.toml"]
design = "design.json"

# The noise ECO's layout, made from the chip's routed database and its synthesis
[vars]
results = "build/eisack_eco1"

[files]
synth = "build/eisack/synth.v"
def = "$results/final.def"
gds = "$results/eisack.gds"

# FROZEN
# The ECO resizes buffers in their places and routes their nets again, so the logic, the clock trees, the
# pins, the outline and every cell's place stay as they were in the chip's final layout. Three trunk buffers
# of the clk reset tree move along their rows to find room.
[frozen]
start = "build/eisack/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["clk_reset_buffer_1432", "clk_reset_buffer_1433", "clk_reset_buffer_1434"]
reason = "The three trunk buffers of the clk reset tree became buf_16, which had no room where they stood, and moved by up to 21 um along their rows."

# RELEASE 1.0 MARGINS
# No figure may fall behind run H of release 1.0 by more than these tolerances: 10 ps of setup and hold
# slack in every mode at the slow and fast corners, 0.2 mV of static drop per rail, 0.2 points of
# utilization either way. The clock-buffer drop is the project's own check, held to run H's 4.0 mV plus
# 0.2 mV by the ECO's make include.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.7923

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.3810

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 4.0285

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.1065

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.7923

[[goal]]
figure = "hold_slack_bist_slow_1p08V_125C_ns"
min = 0.3810

[[goal]]
figure = "setup_slack_bist_fast_1p32V_m40C_ns"
min = 4.0285

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.1065

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 8.6346

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.3800

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 11.9522

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.1065

# Worst static drop of VDD and VSS at the virus current, and utilization
[[goal]]
figure = "ir_drop_mv"
max = 2.415

[[goal]]
figure = "utilisation_pct"
min = 55.97
max = 56.37
