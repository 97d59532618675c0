Scan capture ECO
================

Release 1.1 timed the scan shift but not the capture cycle, in which ``scan_en`` is low and ``test_mode`` high.
There the clock multiplexers put the ``rx_clk`` and ``spi_sclk`` domains on ``clk`` and ``rst_n`` drives every
reset through the bypass, so the paths between the three clock trees and from ``rst_n`` to the reset pins are
timed in no other mode. ``constraints/capture.sdc`` adds the mode: ``clk`` at 50 ns, the uncertainty and 5%
derates of the other modes, the tester's budgets of shift at every signal pad, and ``rst_n`` as a tester input,
so that recovery and removal are checked. It has no exception. The scan flops keep their checks on both data
inputs, since shift times the chain paths with the same clock anyway.

Capture on release 1.1
----------------------

We first timed the mode on the routed database of release 1.1 with a sign-off configuration that adds it
(``signoff/eisack_eco2.toml`` with ``-D results=build/eisack_eco1``, groups slack, sdc, constrained, exceptions,
crossings, clocks and electrical). Every group passed, and every capture path met its checks.

============== =========== ==========
corner         setup ns    hold ns
============== =========== ==========
slow           +8.646      +0.331
typical        +10.874     +0.174
fast           +11.963     +0.089
============== =========== ==========

The worst hold paths are the ones between the trees. ``eco/capture_paths.tcl`` sorts the worst path to every
endpoint into classes, by the tree of its launching and capturing register (the registers behind each
multiplexer are found by walking the netlist from its output). The router's timer read these on the release
1.1 database (``capture_paths_before.tsv``), about 15 ps above sign-off at the fast corner:

================== ========== ============= ============= ============================================
class              endpoints  hold slow ns  hold fast ns  worst path, fast corner
================== ========== ============= ============= ============================================
rx_clk to clk      44         +0.350        +0.104        ``write_gray[2]`` to its synchronizer
spi_sclk to clk    67         +0.385        +0.124        ``request_toggle`` to its synchronizer
spi_sclk to rx_clk 1          +26.831       +25.907       scan path, falling edge to the pad register
clk to rx_clk      12         +0.449        +0.158        scan path, pointer synchronizer to a word
clk to spi_sclk    18         +0.475        +0.166        scan path, toggle synchronizer to SPI
inside clk         21,409     +0.399        +0.134        scan path inside a capture control
inside rx_clk      282        +0.422        +0.141        pad register to a FIFO word
inside spi_sclk    163        +0.479        +0.167        scan path inside the SPI output register
reset bypass       10,278     +5.282        +5.061        removal at the ``clk`` reset synchronizer
tester ports       51         +3.791        +1.818        ``irq`` register to its pad
================== ========== ============= ============= ============================================

Setup has 8.4 ns or more everywhere at the slow corner. The tightest is ``spi_miso``, launched by the SPI output
register on the falling edge of the capture pulse, with +8.41 ns against the tester's strobe. Recovery at the
reset pins has +11.76 ns.

No path missed. The five synchronizer inputs (the four bits of the Gray write pointer and the SPI request
toggle) were, however, below the flow's hold margin of 0.1 ns, which every other mode is repaired to, and they
were the worst hold of the chip in any mode (+0.089 ns against +0.117 ns in ``func``).

ECO 2
-----

``eco/scan_capture.tcl`` reads the routed database of ECO 1 and its SPEF, times the four modes at the three
corners and aims capture at a hold margin of 0.13 ns in its own timer, which covers the 15 ps by which sign-off
read these paths lower. A general hold repair at that margin inserted 1,439 buffers in a first trial, nearly all
on shift paths that already met it. The script instead puts one cell ahead of each capture end under the margin
and makes it slower only if the end still misses. A ``sg13g2_buf_1`` sufficed at all five ends. The new cells
are legalized with every other cell locked, their ten nets are routed again, and the fill of ECO 1 is put back
around them. A first trial refilled the whole core, which changed 1,500 polygons of the stream all over the
die, so the script now keeps the old fill.

The partial sign-off run on the ECO's layout (groups slack, frozen, electrical, sdc, constrained, exceptions,
crossings, clocks) passed. The frozen check holds the logic, the clock trees, the placement of every existing
cell, the pins and the outline against ECO 1's DEF.

========================= ============== =============
hold at the fast corner   release 1.1    ECO 2
========================= ============== =============
``capture``               +0.089         +0.116
``func``, ``bist``        +0.117         +0.117
``shift``                 +0.117         +0.117
========================= ============== =============

Setup is unchanged in every mode and corner. The XOR of the two streams differs only in two patches around the
new cells and their wires, between x 468 and 1307 um and y 1603 and 1977 um.

Not done
--------

- The capture mode is timed with the tester's budgets of shift. Its own budgets could be wider, since the
  capture pulse comes after a cycle without a pulse, but shift's already hold.
- The tester's skew between ``clk`` and its data pins is taken to lie within the budgets, as in shift.
