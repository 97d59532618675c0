# POWER
# Activity counts from the time at which every channel captures, which the virus run prints, so that the
# acquisition frames, when the channels are held, do not dilute the virus current.
[power]
from_ns = "capture_all_ns"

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

# irq is a level that the host samples through its own synchronizer. The budget leaves the board 2 ns of the
# core cycle, and 2 pF is a short trace to the host's input, below the 16 mA pad's limit.
[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["irq", "spi_miso"]
load_ff = 2000

# In shift mode every signal pad is on the tester, which drives and strobes on the 50 ns scan clock and
# takes a fifth of the period each way. Its inputs change from 5 ns after the clock edge at the pad, which
# covers the insertion delay of the clock tree. rx_data carries the scan inputs and tx_data the scan outputs.
[[timing.port]]
name = ["rst_n", "rx_data*", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [5.0, 10.0]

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
# The SPI flops take the raw chip reset. spi_sclk idles low whenever rst_n rises, since no frame may start
# within 1 us of the release, so no edge of spi_sclk meets the release.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_host.u_spi.*"]
modes = ["func", "bist"]
reason = "spi_sclk is idle when the chip reset is released; the interface forbids a frame in the first 1 us"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "an outside pin, released by the reset synchronizers of clk and rx_clk"

# In shift mode the reset synchronizers are bypassed and every domain runs on clk, so rst_n is a static
# input driven by the tester between patterns.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode drives every flop reset from rst_n directly, and the tester holds it during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_capture.write_gray*"]
reason = "receive FIFO write pointer in Gray code, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_capture.divider*"]
reason = "rx_clk divided by 8, a toggle for the loss-of-signal monitor"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_capture.g_word*"]
gated_by = ["u_core.u_rx_capture.u_pointer_synchronizer.*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_spi.request_toggle*"]
reason = "SPI request toggle, one change per frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.request_address*", "u_core.u_host.u_spi.request_write*", "u_core.u_host.u_spi.shift_in*"]
gated_by = ["u_core.u_host.u_bridge.u_toggle_synchronizer.*"]
reason = "SPI command, address and write data, held from the toggle until the next frame and taken behind the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_host.u_bridge.read_data_hold*"]
reason = "read data is held in a clk register from the access, at most 40 clk cycles after the request, until the next request; the SPI side loads it eight spi_sclk periods (800 ns at 10 MHz) after the request, so it is stable then"
