Eisack-PJA integration notes
============================

Eisack-PJA is delivered as a complete die: a 61-pad ring with bond pads, the seal ring and metal fill, signed
off flat. These notes are for the package, board and test engineers who take it from there. The pins and
registers are specified in the interface (`Eisack-PJA interface`), and the pad order, outline and power grid
in the specification (`Eisack-PJA specification`, Floorplan).

Hand-off package
----------------

The decap ECO fills the free sites of the release 1.2 layout with decoupling cells (specification, Supply
decoupling), and its package adds the die's supply model. Release 1.3 is the layout of release 1.2, signed
off again with the glitch analysis (specification, Glitch analysis), so its package is that of 1.2 with the
glitch report added. Release 1.2 is the chip of release 1.1 with the scan capture ECO applied to its routed
database (specification, Timing closure), and release 1.1 is that of release 1.0 with the noise ECO
(specification, Coupling noise at the resets and test controls). ``make signoff`` builds the package of the
decap ECO into ``build/eisack_eco3/handoff``, ``make signoff_eco2`` that of 1.3 into
``build/eisack_eco2/handoff``, ``make signoff_eco1`` that of 1.1 into ``build/eisack_eco1/handoff``, and
``make signoff_chip`` that of 1.0 into ``build/eisack/handoff``. The views and the tester files come from the
final routed database of the layout. The IR and timing reports are read
from the reports of the sign-off run in the same make call (``make handoff_reports``), not timed again.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents, and what the integrator does with it
   * - ``eisack.gds``
     - the die with seal ring and fill, the kit's cells by reference. Goes to the mask shop.
   * - ``eisack.lef``
     - abstract of the die: outline, bond pad pins and obstructions. Places the die in a package or a
       multi-die floorplan.
   * - ``eisack.v``
     - final netlist, scan chains, clock and reset trees and repair buffers included. Board-level
       simulation and netlist checks.
   * - ``eisack_slow.lib``, ``eisack_typ.lib``, ``eisack_fast.lib``
     - timing model per corner, in the functional mode with the board loads, each written on its own
       corner's SPEF below. Timing of the board or of a system around the die.
   * - ``eisack_slow.spef``, ``eisack_typ.spef``, ``eisack_fast.spef``
     - extracted parasitics per corner, for timing the netlist again, at the RC that sign-off times. The
       slow file has max RC and the fast file min RC, which scale the nominal capacitance by 1.12 and 0.88
       in ``*C_UNIT``. The typical file has nominal RC. Resistance is nominal in all three.
   * - ``eisack_func.sdc``, ``eisack_bist.sdc``, ``eisack_shift.sdc``, ``eisack_capture.sdc``
     - constraints per mode, as read after the clock tree. The capture mode's file is in every package from
       1.2 on.
   * - ``eisack_pad_order.csv``
     - every pad with its side, instance, net, pad cell and bond pad centre in um, counted counter-clockwise
       from the south-west corner. The bonding diagram and the package pin-out follow it.
   * - ``eisack_scan_chains.txt``
     - each scan chain's ports, length, latency, first and last flop
   * - ``eisack_scan_vectors.txt``
     - the chain flush test as tester cycles, for the production tester
   * - ``eisack_scan_patterns.txt``
     - the stuck-at test as patterns of load, inputs, output strobes, capture pulse and unload, with a mask
       for every unknown bit (1.2 only)
   * - ``eisack_stuck_at_report.txt``
     - the fault classes, coverage and pattern counts of the stuck-at test (1.2 only)
   * - ``eisack_bist_sequence.txt``
     - the SPI frames that run and read the memory BIST, for the tester or a board controller
   * - ``eisack_ir.txt``, ``eisack_ir_split.txt``
     - static drop per rail at the virus current and at 1.25 times it, the current of each supply pad, the
       worst points and clock cells, and how the drop divides between ring, straps, stacks and rails
   * - ``eisack_vdd_drop.png``, ``eisack_vss_drop.png``
     - maps of the static drop at the virus current, with the SRAMs, the 22 one-cycle loops and the supply
       pads marked
   * - ``eisack_timing.txt``
     - worst and total negative slack of setup, hold, recovery and removal in every mode and corner, and the
       slack of each port budget by interface
   * - ``eisack_timing_paths.txt``
     - the three worst paths of each check in every mode and corner, as sign-off reported them
   * - ``eisack_glitch.txt``
     - the coupling glitch on every net at risk and every clock net at the slow and fast corners, by group,
       with the worst nets and their aggressors (specification, Glitch analysis). In the packages of 1.3 and
       of the decap ECO.
   * - ``eisack_die.sp``
     - the die's supply model as a SPICE subcircuit: the grid resistance of each rail and the die capacitance
       with its series resistance, between pad-side and cell-side ports. Goes into the package and board
       supply simulation. In the decap ECO's package only, as are the next two files.
   * - ``eisack_virus_current.csv``
     - the core current under the power virus at the slow corner, in ns and A: 400 idle cycles, then one
       frame of 14,580 cycles around the densest cycle. Drives the die model.
   * - ``eisack_droop.txt``
     - the die capacitance before and after the decaps, and the droop, resonance and ripple at 1, 3 and 5 nH
       per supply pad

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

The pad order is written from the final DEF, and the build fails if any pad differs in side or place from the
specification's Pads table. The scan files are written by the scan shift simulation of the final netlist and
only once every strobe has matched, and so are the stuck-at patterns by their replay on the final netlist. The
BIST sequence is the one that the BIST replay simulation of the final
netlist runs.

Changes from 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The files below were compared between the packages of 1.0 and 1.1 built from the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``eisack.gds``
     - 211 cells take a stronger cell of the same function, three of them moved by up to 21 um, and the
       wires of their nets and the fill beside them changed. The release record gives the XOR of the two
       streams by layer.
   * - ``eisack.lef``
     - the outline and all 47 pins are unchanged. The obstructions of the routing layers follow the new wires.
   * - ``eisack.v``
     - the same instances and connections, 211 of them on a stronger cell (192 ``buf_4``, 3 ``buf_16``,
       2 ``buf_2``, 13 ``inv_2``, one ``and2_2``)
   * - ``eisack_*.lib``
     - the same pins and arcs. Delays and checks move by at most 24 ps, and the ``rx_clk`` minimum period of
       the slow model falls from 2.64 to 2.35 ns, since the ``rx_clk`` reset tree drives harder.
   * - ``eisack_*.spef``
     - extracted again from the new wires
   * - ``eisack_*.sdc``, ``eisack_pad_order.csv``, ``eisack_bist_sequence.txt``, ``eisack_scan_chains.txt``,
       ``eisack_scan_vectors.txt``
     - unchanged, since no port, pad, scan flop or register changed
   * - ``eisack_ir.txt``, ``eisack_ir_split.txt``, drop maps, ``eisack_timing*.txt``
     - the figures of the sign-off run of 1.1

Changes from 1.1 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The files below were compared between the package of 1.1 (the layout of run J) and that of 1.2, both built in
the working build.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``eisack.gds``
     - five ``buf_1`` cells, their wires and the fill beside them, in two patches of the core. The release
       record gives the XOR of the two streams by layer.
   * - ``eisack.lef``
     - the outline and all 47 pins are unchanged. A few obstructions of the routing layers follow the new wires.
   * - ``eisack.v``
     - five new ``sg13g2_buf_1`` (``capture_hold*``) ahead of the D pins of the first synchronizer stages of the
       Gray write pointer and the SPI request toggle, and nothing else
   * - ``eisack_*.lib``
     - the same pins and arcs. No table value moves by more than 0.1 ps.
   * - ``eisack_*.spef``
     - extracted again from the new wires
   * - ``eisack_func.sdc``, ``eisack_bist.sdc``, ``eisack_shift.sdc``, ``eisack_pad_order.csv``,
       ``eisack_bist_sequence.txt``
     - unchanged
   * - ``eisack_capture.sdc``, ``eisack_scan_patterns.txt``, ``eisack_stuck_at_report.txt``
     - new
   * - ``eisack_scan_chains.txt``, ``eisack_scan_vectors.txt``
     - written again from the final netlist of 1.2, and the same as in 1.1
   * - ``eisack_ir.txt``, ``eisack_ir_split.txt``, drop maps, ``eisack_timing*.txt``
     - the figures of the sign-off run of 1.2, with the capture mode in the timing reports

Changes from 1.2 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 shipped the package of 1.2 with the glitch report added. The files below were compared between the
package of 1.2, built in the working build, and that of 1.4 from its release run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``eisack.gds``
     - decaps in place of the fill cells of the core rows, and the Metal1 fill beside them. No layer above
       Metal1 changed. The release record gives the XOR of the two streams by layer.
   * - ``eisack.lef``
     - unchanged
   * - ``eisack.v``
     - 82,662 decap instances without pins (``DECAP_*``, 73,773 ``sg13g2_decap_8`` and 8,889
       ``sg13g2_decap_4``), and nothing else
   * - ``eisack_*.lib``
     - the same pins and arcs. Values move by at most 19 ps, the most in the ``spi_sclk`` minimum period of the
       slow model (6.066 to 6.085 ns), and six index lists of the slow model take other breakpoints.
   * - ``eisack_*.spef``
     - the same nets and wires. The extraction counts the decaps' Metal1 beside the wires: 34,666 nets gain
       capacitance, 3.6 pF in all (0.65%) and at most 9 fF on one net.
   * - ``eisack_func.sdc``, ``eisack_bist.sdc``, ``eisack_shift.sdc``, ``eisack_pad_order.csv``,
       ``eisack_bist_sequence.txt``
     - unchanged
   * - ``eisack_capture.sdc``, ``eisack_scan_chains.txt``, ``eisack_scan_vectors.txt``,
       ``eisack_scan_patterns.txt``, ``eisack_stuck_at_report.txt``
     - written again from the final netlist of 1.4, in which no port, register or logic cell changed. They
       were not compared with the files of 1.2 byte for byte. The pattern count (5,004) and every coverage
       figure equal those of release 1.3.
   * - ``eisack_die.sp``, ``eisack_virus_current.csv``, ``eisack_droop.txt``
     - new: the die's supply model, the virus current and the droop report (specification, Supply decoupling)
   * - ``eisack_ir.txt``, ``eisack_ir_split.txt``, drop maps, ``eisack_timing*.txt``, ``eisack_glitch.txt``
     - the figures of the sign-off run and the glitch analysis of 1.4

Supplies and power
------------------

- The core runs at 1.2 V from five VDD and five VSS pads, one or more on each side. The I/O ring runs at 3.3 V
  from four IOVDD and four IOVSS pads.
- The east and west core supply pads carry most of the current, since the core ring joins the pad ring on
  those sides (``eisack_ir.txt`` gives the current of each pad).
- The static drop is signed off with the grid fed from the core supply pads alone. The package must hold the
  drop between the board and the pads. The drop on the I/O supplies was not analysed, since they feed no
  core cell.
- The package is not specified, so the droop analysis assumes that each of the five VDD and five VSS pads
  reaches an ideal board supply through 1 to 5 nH (3 nH nominal) and 0.1 ohm. The package must be checked
  against this range with the die model (``eisack_die.sp``) and the virus current
  (``eisack_virus_current.csv``).
- With the decaps, the first droop stays within 54 mV (5% of 1.08 V) at every inductance from 1 to 5 nH per
  pad. The resonance of die and package lies more than 10% away from 116.64 MHz and from 58.32 MHz only below
  1.15 nH per pad or between 1.80 and 4.65 nH, so the package's loop inductance per pad must fall in one of
  these ranges (specification, Supply decoupling).
- The die model leaves out the SRAMs and the wells, so the die's real capacitance is somewhat larger and its
  resonance somewhat lower.

Test and reset inputs in functional use
---------------------------------------

``test_mode`` and ``scan_en`` are static in functional use, and a glitch on ``test_mode`` would switch every
reset bypass and clock multiplexer to its test input. The noise analysis of the chip holds these nets through
the board's drivers, so the board must:

- strap ``test_mode`` and ``scan_en`` to the board's ground, directly or through a test switch, with no
  pull-down resistor in the path and no trace that runs beside a clock or data line;
- drive ``rst_n`` and ``spi_cs_n`` from push-pull outputs of 50 ohm or less, such as a reset supervisor and
  the SPI host, never from an open-drain line with a pull-up alone.

The tester drives ``test_mode`` and ``scan_en`` in the scan test below, and the glitch analysis takes its
drivers at 50 ohm or less as well. With these drivers the pad's own level shifter holds the core side of each
input (about 1 kohm at the slow corner), and every net behind the pads stays below 0.40 of the supply
(specification, Glitch analysis).

Board timing
------------

The board must meet the port budgets of the specification (Port budgets). The transmit outputs are signed off
into 10 pF, and the other outputs into the board loads of ``constraints/board.sdc``. The board captures
``tx_data`` on the rising edge of ``tx_clk`` (interface, Ports). ``eisack_timing.txt`` gives the slack left in
each budget.

Scan test
---------

The chip has 16 scan chains, chain ``i`` from ``rx_data[i]`` to ``tx_data[i]``, all on ``clk``, of 658 and
659 flops. Chain 8 holds the 32 flops of the SPI output register, which take the falling edge, so its first
bit appears after 657 shift cycles instead of 658. No chain inverts its data.

A shift is run as follows:

#. Hold ``test_mode`` high for the whole test. This puts the ``rx_clk`` and ``spi_sclk`` domains on ``clk``
   and lets ``rst_n`` drive every flop reset directly, so ``rst_n`` must be high while shifting and
   capturing.
#. Raise ``scan_en``. It switches every scan flop to its chain and opens every clock gate.
#. Clock ``clk`` at 20 MHz or slower. Change ``rx_data`` between 5 and 10 ns after the rising edge at the
   pad, and strobe ``tx_data`` within the last 10 ns before the next rising edge. ``rx_clk``, ``spi_sclk``,
   ``spi_cs_n`` and ``spi_mosi`` are not used by the chains.
#. After 659 cycles every chain is loaded. Bits then leave each chain in the order they entered.

``eisack_scan_vectors.txt`` is a flush test of all 16 chains at once, one line per tester cycle of 50 ns. A
line gives the levels of ``test_mode``, ``scan_en`` and ``rst_n``, whether ``clk`` is pulsed, the word driven
on ``rx_data``, and the word expected on ``tx_data`` with a mask of the compared bits. The header of the file
explains the columns.

.. list-table::
   :header-rows: 1

   * - event
     - time in the cycle
   * - ``clk`` rises, when pulsed
     - 0 ns
   * - inputs change
     - 8 ns
   * - ``clk`` falls
     - 25 ns
   * - ``tx_data`` is strobed
     - 45 ns

Each chain receives eight ones, its own number and its complement in four bits each, and then 0011 over 660
bits, which is longer than any chain. Every bit is compared once as it leaves its chain, which gives 676
strobes per chain in 1,337 cycles. The marker catches a chain that is longer or shorter than traced, even by
a multiple of four, and a chain that delivers another chain's bits. The first cycles of each chain are
masked, because its flops start unknown. With the scan input of one flop of chain 2 left open, the same file
fails on chain 2 alone.

Stuck-at test
~~~~~~~~~~~~~

From release 1.2 the capture cycle is a signed-off mode (``capture``, specification, Clocks and resets), and
``eisack_scan_patterns.txt`` holds the stuck-at test of the final netlist. Each pattern is loaded through the
chains, applied with one capture pulse and unloaded while the next one is loaded. ``test_mode`` and ``rst_n``
stay high, and ``rx_clk`` and ``spi_sclk`` low, for the whole test. The capture inputs are ``rx_data``,
``spi_cs_n`` and ``spi_mosi``, and the strobed outputs ``tx_data``, ``tx_clk``, ``irq`` and ``spi_miso``.

Every tester cycle is 50 ns long, with the events of the table above. A pattern takes these cycles:

#. Shift, 660 cycles with ``scan_en`` high. In cycle ``k`` (0 to 658) the ``load`` bit ``k`` of each chain is
   driven on its ``rx_data`` pin, and the ``unload`` bit ``k`` of the pattern before is strobed on its
   ``tx_data`` pin. ``clk`` is pulsed in cycles 1 to 659, so the bit driven in one cycle enters at the next.
#. Capture, two cycles. In the first, ``scan_en`` falls and the capture inputs take the ``force`` levels, with
   no pulse, and the outputs are strobed against ``measure``. In the second, ``clk`` is pulsed once and
   nothing else changes. The SPI output register takes the falling edge of that pulse, after every other flop
   has taken the rising edge.

After the last pattern one more shift phase unloads it. ``scan_en`` changes only in cycles without a pulse, so
the capture mode holds it at 0 and the shift mode at 1, each by case analysis.

A strobe is masked (``X`` in the file) wherever the expected level depends on an SRAM output, since the
memories are black boxes to the test and their outputs are registered into the flops behind them. The chains
shorter than 659 flops take filler bits at the start of each load, and their unload positions beyond their
length are masked.

Memory BIST
-----------

The eight SRAMs are tested by a March C- engine that is run and read over SPI (interface, Memory BIST):

#. Write ``BIST_CONTROL`` with the memory mask in bits 15 to 8 and bit 0 set. Mask ``0xFF`` selects all eight.
#. Wait for bit 1 (done) of ``BIST_STATUS``, or for bit 4 of ``IRQ_STATUS``. A run over the 512-word memories
   takes about 5,200 ``clk`` cycles (45 us).
#. Read ``BIST_STATUS``. Bits 15 to 8 give a fail bit per memory, and bits 28 to 16 the first failing memory
   and address. ``BIST_CYCLES`` gives the length of the run.

The test overwrites the pattern and capture memories, so the pattern memories must be written again
afterwards.

``eisack_bist_sequence.txt`` holds these steps as SPI frames. Each line gives the command, address, write
data, expected read data and mask of one frame, and the wait in ``clk`` cycles before the next. The header
gives the reset, the clocks and the SPI timing (mode 0 at 10 MHz).

.. list-table::
   :header-rows: 1

   * - frame
     - access
     - expected read, under its mask
   * - 0
     - read ``CHIP_ID``
     - ``0x5A010006``
   * - 1
     - read ``BIST_STATUS``
     - ``0x00000000`` (idle)
   * - 2
     - write ``BIST_CONTROL`` with ``0x0000FF01``
     - \-
   * - 3
     - read ``BIST_STATUS``
     - busy set and done clear (mask ``0x3``)
   * - 4
     - read ``BIST_STATUS``
     - ``0x00000002`` (done, no fail bit)
   * - 5
     - read ``BIST_CYCLES``
     - 5,120 to 5,183 (mask ``0xFFFFFFC0``)
   * - 6
     - read ``IRQ_STATUS``
     - bit 4 set (mask ``0x10``)

The done bit is not polled. After frame 3 the sequence waits a fixed 8,000 ``clk`` cycles (68.6 us), about 1.5
times the run, so a tester can replay it without a branch. The wait is a margin chosen here, not derived
from the netlist. With the faulty-memory models and bit 17 of address 300 stuck at 1 in the capture memory of
channel 3, frame 4 reads ``0x0B2C2002`` (fail bit 5, address 300, memory 5) and the replay fails on that read.

Both the scan and the BIST replays run in the simulator without timing. The edge times of the files agree
with the integration notes, and static timing of the shift, func and bist modes covers the delays.
