Sign-off from a clean checkout
==============================

Run D: ``make signoff`` on commit ``c7de856``
----------------------------------------------

The first end-to-end run of ``make signoff`` from a fresh clone, with the RTL frozen. It rebuilt the chip
from synthesis to the filled and sealed GDS, wrote the hand-off views, ran the whole sign-off configuration
with ``--record``, and then the project's own checks. The flow took 7 minutes and the sign-off run 118, most
of it in one single-threaded rule deck.

.. code-block:: text

   PASS  design, size, placement, bench, structure, grid, antenna, parasitics, electrical, corners,
         slack (63 of 63), crossings, macros, equiv, coverage, exceptions, constrained, clocks, sdc, gatesim,
         power, ir, routing, rtl, lvs, goals
   OPEN  mutants  all: 73.333 % (at least 85), 22 of 30 caught
                  control: 60 % (at least 70), 12 of 20 caught
   OPEN  drc      3 of 8 items passed
         fail rule/metal4_filler_Offgrid: 247244 ... (All features are on a drawing grid of 5 nm)
         fail rule/metal5_filler_Offgrid: 155384
         fail rule/metal3_filler_Offgrid: 123580
         fail rule/metal1_filler_Offgrid: 10596
         fail rule/topmetal2_filler_Offgrid: 3304
   SIGNOFF OPEN eisack (not signed off): 26 passed; open: mutants, drc

The project's own checks passed: the clock-buffer drop (3.9 mV at worst against 12.96 mV), the reset
simulation from X on the RTL and on the synthesized netlist, the scan shift through all 16 chains, and the
floorplan rules on the placed chip (54.7%) and on the routed chip (56.1%).

Timing. The worst setup slack is 0.795 ns at the slow corner, on the low-pass filter of channel 4. Hold is
thinnest at the fast corner: 22 ps in shift mode, from the SPI write request to the bus register's scan input,
and 29 ps in func and bist, into an address pin of capture SRAM 0. Every one of the 63 items passes.

Power and drop. The virus draws 60.3 mW at the slow corner over the window from 343,595 ns, when every
channel captures. The worst static drop is 2.13 mV (0.20%) on VDD near (1440, 1448) um and 1.83 mV (0.17%) on
VSS near (1315, 1769) um, both in the middle of the die between the channel and transmit bands, which lies
furthest from the supply pads. The worst clock tree cell sees 3.9 mV with both rails added.

DRC. Apart from the fill, every rule deck is clean: the front-end, wells, density and the five extra decks
give no marker, and the back-end deck reports only fill off the 5 nm grid (the Pad.fR markers inside the
kit's pad cells are not counted by sign-off). The fill script let the layout tool place each raster where it
fitted best, at any 1 nm offset. It now moves every fill placement onto the grid, with one grid step more in
each keep-out and fill spacing so that the move cannot break a spacing (``004dd04``). On the same routed
layout no fill shape then lies off the grid, and the filled area changed by under 1%.

Scan check. The own scan shift traced the chains in the netlist of the detailed placement. ``make signoff``
now traces and shifts them in the final netlist (``af69ad4``); all 16 chains pass there too on the layout of
run D. The floorplan rules counted only buffers and inverters as repeaters on a chain and found two chains
broken by hold repair's delay cells on the routed chip; delay cells now count as repeaters as well
(``f79a928``).

Bench rework
------------

The bench gained checks for the mutant survivors of the earlier runs and was shortened at the same time
(``6d9619e``, ``dbcb64a``). The clock runs slow inside SPI frames away from the accesses, impairments run side
by side, and checks were moved between runs so that acquisition is shared. Every channel and every path is now
checked for its own registers, decimation, write address, one-shot record, interrupt clear, soft reset and
transmit events, and unmapped channel addresses read zero.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench cycles, all runs
     - 1,635,019
     - 935,908
   * - bench time in the sign-off command's build
     - 61 s
     - 39.7 s at a load of 16
   * - mutants, all modules
     - 22 of 30
     - 28 of 30
   * - mutants, control
     - 12 of 20
     - 19 of 20
   * - line and branch coverage
     - above 90%
     - 99.0% and 98.4%

The after column comes from the sign-off command's bench, coverage and mutants checks on ``dbcb64a``. Three
survivors are not observable at the pins within the specification: the receive row delay register, which is
flushed before any word arrives (survivor 1), the transmit event clear, which completes before the next SPI
access can arrive (survivor 8, whose effect is now checked anyway), and the LOF time compare, which only
shows when OOF changes in the very cycle in which LOF changes (survivor 14).

The rework found that ``scan_en`` alone opens every clock gate, which corrupts the transmit line in functional
use. The interface now says so instead of calling ``scan_en`` inert while ``test_mode`` is low.

The new checks also met four places where the specification gave no outcome, so the bench avoids or assumes
them. The specification now states the frozen RTL's behaviour for each, and the bench still checks none of
them beyond what is given here:

- a host trigger written before ``CH_PRETRIGGER`` samples have been kept (the bench triggers after them),
- an arm written while a one-shot record is running,
- how a channel starts when its soft reset is released (the bench treats it as an enable, and does not read
  ``CH_FREQUENCY`` during the reset),
- whether a justification or a new pointer clears a path's confirmed state, on which the rule for reading a
  TU-3 pointer under its AU-4 depends (the model reads confirmed as acquired).

Run E: ``make signoff`` on commit ``84b2ae8``
----------------------------------------------

The second clean run, with the fill on the grid and the reworked bench. The layout is that of run D apart
from the fill, since no input of the flow changed between them.

.. code-block:: text

   PASS  design, size, placement, bench, structure, grid, antenna, parasitics, electrical, slack (63 of 63),
         corners, crossings, macros, equiv, coverage, exceptions, clocks, constrained, sdc, mutants, power,
         routing, ir, rtl, lvs
   FAIL  gatesim  17 of 18 items passed
         fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL resets: tx_clk period is
         not three clk cycles (cycle 79755, ...)
   PASS  mutants  all 28 of 30, control 19 of 20
         note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

Gate simulation. The new test-pin step of the resets run raised ``scan_en`` with ``test_mode`` low. In the
RTL that only opens the clock gates, but in the final netlist every scan flop then shifts, the transmit clock
divider among them, so ``tx_clk`` lost its period. The interface already required ``scan_en`` to be low
outside shift mode, so the step was outside the pin's use: the bench now checks ``test_mode`` alone, and the
interface says what ``scan_en`` does (``5963991``). The checks that depend on the bench were then run again
on the layout of run E with the bench of ``5963991``:

.. code-block:: text

   PASS  coverage   3 of 3 items passed
   PASS  gatesim    18 of 18 items passed
   PASS  mutants    2 of 2 items passed
         survivors: 1 (rx_pointer delay_row never reset), 21 (test_mode stuck at 1 in the scan output
         select), 24 (TX_EVENTS clear stuck at 0), 100 (LOF time compare)

Mutant 21 survives again, since only raising ``scan_en`` alone could show it. The figures are now 27 of 30
(26 needed) and 19 of 20 (14 needed).

DRC is clean in every deck. The back-end deck, which run D failed on fill off the grid, reports only the 821
Pad.fR markers inside the kit's pad cells, which sign-off does not count.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6510 s
   SIGNOFF FAIL eisack (not signed off): 27 passed; failed: gatesim

The project's own checks passed after the sign-off run: the clock-buffer drop (3.9 mV at worst), the reset
simulation from X on the RTL and the synthesized netlist, the floorplan rules on the placed (54.7%) and the
routed chip (56.1%), and the scan shift through all 16 chains in the final netlist. The make target still
ended with an error, as it must when the sign-off run fails.

.. list-table::
   :header-rows: 1

   * - figure
     - run D (``c7de856``)
     - run E (``84b2ae8``, bench of ``5963991`` for the last three rows)
   * - worst setup slack
     - +0.795 ns
     - +0.794 ns
   * - worst hold slack
     - +0.022 ns
     - +0.022 ns
   * - virus power, slow corner
     - 60.3 mW
     - 60.0 mW
   * - worst static drop, VDD and VSS
     - 2.13 and 1.83 mV
     - 2.12 and 1.83 mV
   * - DRC markers counted
     - 540,108
     - 0
   * - gate simulation
     - 18 of 18
     - 18 of 18
   * - mutants
     - 22 of 30, 12 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - above 90%
     - 99.0% and 98.4%

The two runs differ in power because the reworked virus run's window starts later and is shorter. Not run
yet: one whole sign-off run on ``5963991`` or later, which would print the first ``SIGNOFF PASS``.

