include = "signoff/eisack.limits.toml"
design = "design.json"

[files]
synth = "build/eisack/synth.v"
def = "build/eisack/final.def"
gds = "build/eisack/eisack.gds"

# VIEWS
# The flow's views: the platform's technology and cells, with the kit's pads and the platform's bond pad,
# so that a layout with its pad ring can be read from DEF.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CORNERS
# The pads' own Liberty joins the cells' at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORTS
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_data_*/pad"]
reason = "The transmit pads drive the board's 10 pF line. That is above the pads' own Liberty limit of 2.6 pF at the slow corner but well inside their delay tables, which reach 30 pF."

# irq is a level that the host samples through its own synchronizer. The budget keeps the pad path within
# half a core cycle, and 2 pF is a short trace to the host's input, below the 16 mA pad's limit.
[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["irq", "spi_miso"]
load_ff = 2000

# In shift mode every signal pad is on the tester, which drives and strobes on the 50 ns scan clock and
# takes a fifth of the period each way. rx_data carries the scan inputs and tx_data the scan outputs.
[[timing.port]]
name = ["rst_n", "rx_data*", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["irq", "tx_clk", "tx_data*", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "Flops become scan flops after the floorplan and are stitched into 16 chains after global placement. The chain ends replace the tied inputs of the pad-side muxes, which pass the functional data while scan_en is 0, so every port is still compared."

# CROSSINGS
# To be listed once the RTL names are known:
# - rst_n, scheme reset, modes func and bist: the reset synchronizers of clk and rx_clk, and the SPI flops' own
#   resets, which rst_n drives directly
# - the same, scheme other, mode shift: test mode bypasses the reset synchronizers and the clock muxes
# - rx_data, synchroniser: the pad register on rx_clk takes an outside pin
# - receive FIFO write pointer, synchroniser, into clk: Gray code
# - receive FIFO read pointer, synchroniser, into rx_clk: Gray code
# - receive FIFO words, qualified: read only behind the synchronized write pointer
# - rx_clk activity monitor, synchroniser, into clk: rx_clk divided by 8
# - SPI request toggle, synchroniser, into clk
# - SPI command, address and write data, qualified: held until the request toggle has been taken
# - SPI read data, qualified: held in a clk register until shifted out on spi_sclk
