Eisack-PJA integration notes
============================

Eisack-PJA is delivered as a complete die: a 61-pad ring with bond pads, the seal ring and metal fill, signed
off flat in sign-off run F. These notes are for the package, board and test engineers who take it from there.
The pins and registers are specified in the interface (`Eisack-PJA interface`), and the pad order, outline and
power grid in the specification (`Eisack-PJA specification`, Floorplan).

Hand-off views
--------------

``make handoff`` writes the views into ``build/eisack/handoff``. Every view is taken from the final routed
database of the same build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``eisack.gds``
     - the die with seal ring and fill, the kit's cells by reference
   * - ``eisack.lef``
     - abstract of the die: outline, bond pad pins and obstructions
   * - ``eisack.v``
     - final netlist, scan chains, clock tree and repair buffers included
   * - ``eisack_slow.lib``, ``eisack_typ.lib``, ``eisack_fast.lib``
     - timing model per corner, written in the functional mode with the board loads
   * - ``eisack_slow.spef``, ``eisack_typ.spef``, ``eisack_fast.spef``
     - extracted parasitics per corner
   * - ``eisack_func.sdc``, ``eisack_bist.sdc``, ``eisack_shift.sdc``
     - constraints per mode, as read after the clock tree

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

Supplies and power
------------------

- The core runs at 1.2 V from five VDD and five VSS pads, one or more on each side. The I/O ring runs at 3.3 V
  from four IOVDD and four IOVSS pads.
- Under the power virus the chip draws 60.0 mW at the slow corner, 24.8 mW of it in the pad cells and 8.6 mW
  in the clock tree (run F).
- The worst static drop at the virus current is 2.12 mV on VDD and 1.83 mV on VSS, fed from the core supply
  pads alone. The package must therefore hold the drop between the board and the pads. The drop on the I/O
  supplies was not analysed, since they feed no core cell.

Board timing
------------

The board must meet the port budgets of the specification (Port budgets). The transmit outputs are signed off
into 10 pF, and the other outputs into the board loads of ``constraints/board.sdc``. The board captures
``tx_data`` on the rising edge of ``tx_clk`` (interface, Ports).

Scan test
---------

The chip has 16 scan chains, chain ``i`` from ``rx_data[i]`` to ``tx_data[i]``, all on ``clk``. The chain
lengths in the final netlist of run F are 658 and 659 flops. Chain 8 holds the 32 flops of the SPI output
register, which take the falling edge, so its first bit appears after 657 shift cycles instead of 658. No
chain inverts its data.

A shift is run as follows, as in the project's scan shift simulation of the final netlist:

#. Hold ``test_mode`` high for the whole test. This puts the ``rx_clk`` and ``spi_sclk`` domains on ``clk``
   and lets ``rst_n`` drive every flop reset directly, so ``rst_n`` must be high while shifting and
   capturing.
#. Raise ``scan_en``. It switches every scan flop to its chain and opens every clock gate.
#. Clock ``clk`` at 20 MHz or slower. Change ``rx_data`` between 5 and 10 ns after the rising edge at the
   pad, and strobe ``tx_data`` within the last 10 ns before the next rising edge. ``rx_clk``, ``spi_sclk``,
   ``spi_cs_n`` and ``spi_mosi`` are not used by the chains.
#. After 659 cycles every chain is loaded. Bits then leave each chain in the order they entered.

The capture cycle with ``scan_en`` low and ``test_mode`` high is not a signed-off mode. The functional paths
are timed at 116.64 MHz in the functional mode, but in capture the receive and SPI registers run on ``clk``
and the reset bypass is active, which no mode times. No test patterns were generated, and the stuck-at
coverage of the chains is not known.

Memory BIST
-----------

The eight SRAMs are tested by a March C- engine that is run and read over SPI (interface, Memory BIST):

#. Write ``BIST_CONTROL`` with the memory mask in bits 15 to 8 and bit 0 set. Mask ``0xFF`` selects all eight.
#. Wait for bit 1 (done) of ``BIST_STATUS``, or for bit 4 of ``IRQ_STATUS``.
   A run over the 512-word memories takes about 5,200 ``clk`` cycles (45 us).
#. Read ``BIST_STATUS``. Bits 15 to 8 give a fail bit per memory, and bits 28 to 16 the first failing memory
   and address. ``BIST_CYCLES`` gives the length of the run.

The test overwrites the pattern and capture memories, so the pattern memories must be written again
afterwards. In gate simulation of the final netlist the test passes on all eight memories (run F). The
faulty-memory bench runs on the RTL with a stuck bit in one capture memory and, in a second case, in one
pattern memory, and finds each in the right memory at the right address.
