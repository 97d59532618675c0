include = ["signoff/eisack_eco5.limits.toml", "signoff/eisack_common.toml"]
design = "design.json"

# The ring ECO's layout, made from the spare ECO's routed database and the chip's synthesis
[vars]
results = "build/eisack_eco5"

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
# The ECO moves two TopMetal2 lines of the core ring and the TopVia2 vias on them, so every cell, every wire
# and via up to TopVia1 and every pin stay as the spare ECO left them. TopMetal1 is not listed, since the check
# counts the TopVia2 vias on it.
[frozen]
start = "build/eisack_eco4/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = "the inner line of the core ring's north and south sides moves 2.0 um toward the core to stand 5.0 um from the outer line, as the kit's rule TM2.bR asks"

# UTILIZATION
# The spares may raise the routed utilization to 56.5%, where it still reads 56%.
[[goal]]
figure = "utilisation_pct"
max = 56.5
