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
# trees, the pins, the outline and every other cell's place stay as the decap ECO left them.
[frozen]
start = "build/eisack_eco3/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The decaps and fill that the spares displace are not counted as changes, so only the spares are listed.
except = ["SPARE_*"]
reason = "spare cells for metal-only fixes, with their tie cells and tie nets, take the place of decaps and fill; no spare reaches a logic cell or an output"

# UTILIZATION
# The spares may raise the routed utilization to 56.5%, where it still reads 56%.
[[goal]]
figure = "utilisation_pct"
max = 56.5
