Spare ECO and release 1.5
=========================

Release 1.5 is commit ``c8ca1ce``: the routed database of release 1.4 with 34 clusters of spare cells in place
of decaps and fill (the spare ECO, ``eco/spare.tcl``), signed off with ``signoff/eisack_eco4.toml``
(specification, Spare cells). Run N is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of that
commit beside the specification's locked limits, with an empty build folder. It started at 20:57 and ended
at 00:17 after 200 minutes with exit 2, because two own checks failed: the spare check on the reach rules,
which stand in ``signoff/pending``, and the routed floorplan rules on the spare flops (below). The rule deck
took 124 of the minutes.

Verdict
-------

.. code-block:: text

   PASS  structure    6 of 6 items passed, 102 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  slack        84 of 84 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  constrained  33 of 33 items passed, 420 s
   PASS  frozen       8 of 8 items passed, 653 s
   PASS  power        5 of 5 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  rtl          7 of 7 items passed, 1963 s
   PASS  routing      6 of 6 items passed, 2864 s
   PASS  lvs          26 of 26 items passed, 2936 s
   PASS  drc          3 of 3 items passed, 7453 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        29 of 29 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eisack_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The structure, ``equiv`` and ``rtl`` checks passed without naming a spare, so no ``[[allow]]`` entry was
needed. The rule deck took twice as long as in run M (7,453 s against 3,632 s), with the release run sharing
the machine with CI runs and the own checks of a working copy.

The own checks in the same make call:

.. code-block:: text

   PASS worst clock tree cell clkbuf_9_5_0__000786_ at 3.9 mV        (limit 12.96 mV, and 4.1 mV from run M)
   RESET X PASS: irq, tx_clk, spi_miso and tx_data known in all 15000 cycles after reset
   Floorplan rules: all met                                          (placed chip)
   FAIL chains: 68 scan flops are in no chain                        (routed chip)
   68 spare flops, every input but the clock tied and the output open, are on no chain
   SCAN SHIFT PASS: every strobe of 1337 cycles matches on 16 chains
   SPARE CHECK FAIL: 142 registers of the loops and the receive units lie beyond 150.0 um of every cluster
   SPARE CHECK FAIL: 1096 logic cells lie beyond 300.0 um of every cluster
   DECAP CHECK PASS: 81987 decaps on their rails, no Metal1 within spacing of a decap
   NOISE PASS: the estimate flags no net ahead of a set or reset pin
   unused: 2244 collapsed faults on 476 cells
   PATTERN REPLAY PASS patterns=5004 strobes=51516214
   0 of 9 runs failed
   XOR: 21 layers differ
   GLITCH PASS slow: 0 net(s) over 0.4 of the supply
   GLITCH PASS fast: 0 net(s) over 0.4 of the supply
   DROOP DONE: first droop 21.1 mV before, 21.1 mV after at 3 nH

The routed floorplan rules failed because their chain rule counted the 68 spare flops, which the chain trace
of the scan shift already passed over. Make stopped that call at the failure, so the BIST replay and its
failing case did not run in it, and the spare check's failing case did not run after the spare check failed.
Commit ``64f3a92`` gives the floorplan rules the chain trace's structural test for a spare flop, and the three
were then run on run N's build folder:

.. code-block:: text

   68 spare flops, their inputs but the clock tied and their output open, are in no chain
   Floorplan rules: all met                                          (routed chip, 64f3a92)
   BIST REPLAY PASS: 7 frames, 6 reads as expected

The failing cases failed as they must:

.. code-block:: text

   DECAP CHECK FAIL: 1 decap supply pins are off their rail, such as DECAP_0_3170/VDD
   DECAP CHECK FAIL: Metal1 of 1 nets meets a decap, such as _000007_
   NOISE FAIL 25 net(s) flagged, worst net7887 at 0.74 of the supply
   FAIL pattern 186 unload tx_data[13] cycle 240 (tester cycle 902): expected 1, seen 0
   FAIL not detected by the flush: u_pad_scan_en p2c stuck-at-1
   GLITCH FAIL fast: 1 net(s) over 0.4 of the supply
   DROOP FAIL: tests/cases/droop/virus_current_short.csv: current ends at 42.6 ns, the run needs 128429.5 ns
   DROOP FAIL: layout file build/eisack/logs/droop_bad/before/final.def is missing or empty

and, run on run N's build folder afterwards:

   BIST REPLAY FAIL frame 4, BIST_STATUS (0801): read 0b2c2002, expected 00000002 under mask ffffffff
   Planted: cluster 10, alone in reach of 194 registers, moved to the south-east corner of the core, SPARE_10_nand_0/A off its tie
   SPARE CHECK FAIL: spare input SPARE_10_nand_0/A is on no net
   SPARE CHECK FAIL: 336 registers of the loops and the receive units lie beyond 150.0 um of every cluster

Spare clusters
--------------

The ECO places 34 clusters of 14 cells, 476 cells and 8,265 um2, into decap and fill sites. Sign-off's
placement group reads 63,864 placed cells (63,388 in run M) and a utilization of 56.4843% (56.2177%), under
the goal of 56.5%. The frozen check counts 476 cells added and none removed, resized or moved.

The reach rules are not met. A greedy cover of the 10,098 places where a cluster fits takes 49 clusters to
bring every register of the loops and the receive units within 150 um and 60 in all, so the ECO places each of
the 34 where it reaches the largest share of the registers still out of reach plus the largest share of the
logic cells still out of reach. ``make spare_check`` on the final database:

.. code-block:: text

   Spare check: 34 clusters
     region                         cells registers um cells um
     receive units                   2240 244.7        149.3
     offset accumulators              867 223.2        247.5
     channel 0 to 5                   957 169.7 to 243.8 271.7 to 447.3
     transmit units                  2022 -            478.9
     host, BIST and resets            465 -            306.1
     gates and buffers without a unit name   52052 -   495.2
   SPARE CHECK FAIL: 142 registers of the loops and the receive units lie beyond 150.0 um of every cluster
   SPARE CHECK FAIL: 1096 logic cells lie beyond 300.0 um of every cluster

The registers are spread wider than the plan assumed. The pointer interpreter's registers cover 1.03 x
0.63 mm, the alignment's 0.89 x 0.31 mm, and each NCO's up to 0.47 mm in x. A set of 25 registers lies
pairwise more than 300 um apart, so no choice of places reaches them all with fewer than 25 clusters, and the
300 um rule for every logic cell needs at least 17 more in a perfect tiling of the core. The miss stands in
``signoff/pending`` as ``spare_reach``, so release 1.5 is not signed off on this rule of its own.

Spare flop clocks
-----------------

Before the ECO was written with ties on the clock pins, a scratch copy was built with every input of the
clusters, ``CLK`` included, on the tie, and sign-off's timing group was run on it alone
(``signoff run signoff/eisack_eco4.toml -D results=build/spare_trial/tied --only timing`` with its own
``--out``). ``constrained`` passed 33 of 33 items, and no tied clock pin was reported as an unclocked
register, so the spare flops stay on their tie and nothing joins the clock tree. The same run failed
``parasitics`` on the 34 tie nets:

.. code-block:: text

   fail slow_1p08V_125C: 34 of 63689 loaded nets have no or partial parasitics (unrouted or open?): SPARE_00_tie, ...
   [WARNING STA-1652] .../slow_1p08V_125C.spef line 305985, pin SPARE_00_tie:258 not found.

Each tie net had its tie cell's name, so the timer read the net's internal nodes ``SPARE_00_tie:258`` as pins
of the cell. The nets are now named ``SPARE_<n>_low``, and ``parasitics`` passes in run N.

Decaps and routing
------------------

The clusters removed 643 ``decap_8``, 63 ``decap_4``, 62 ``fill_2`` and 27 ``fill_1``, and 31 ``decap_4``,
57 ``fill_2`` and 110 ``fill_1`` were put back, so 643 ``decap_8`` and 32 ``decap_4`` left the layout. The
ties were routed by an incremental global and detailed route with antenna repair, which put no diode in and
left no violation. The detailed router also routed 73 nets of the design again where the ties' pin access
needed their tracks (``make spare_routing``, ``build/eisack_eco4/routing_diff.txt``), with the same pins; the
frozen check counts 107 nets rerouted, the 73 and the 34 ties. No net's pins changed.

Frozen figures and slack
------------------------

The frozen check against the final DEF of release 1.4 passed 8 of 8 items: ports, logic, clock trees,
placement, pins, pin order and outline kept, with ``SPARE_*`` as the only exception. Its figures are 476
cells added, 0 removed, 0 resized, 0 moved and 107 nets rerouted. Every slack of the sign-off report lies
within 0.1 ps of run M's, and the worst of each mode is unchanged:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow ns
     - setup typical ns
     - setup fast ns
     - hold slow ns
     - hold typical ns
     - hold fast ns
   * - func, bist
     - +0.807
     - +3.041
     - +4.039
     - +0.391
     - +0.230
     - +0.117
   * - shift
     - +8.646
     - +10.874
     - +11.963
     - +0.391
     - +0.230
     - +0.117
   * - capture
     - +8.646
     - +10.874
     - +11.963
     - +0.391
     - +0.222
     - +0.116

Power under the virus is 60.113 mW (60.111 mW in run M).

Static drop
-----------

Static drop at the virus current is 2.33 mV on VDD and 1.80 mV on VSS, as in run M, with 1.67 and 1.33 mV on
average. The worst clock cell, ``clkbuf_9_5_0__000786_``, sees 3.9 mV against 12.96 mV and the 4.1 mV that run M allows.

The rise of VDD from 2.215 mV in run L to 2.33 mV in run M was traced with sign-off's power and IR groups run
again on the layouts of 1.3 and 1.4, each with its own ``--out``. Every instance has the same power in both
runs, and the solver gets the same 63,396 currents (35.345 mW at 1.08 V), sources and layer resistances. The
worst VDD node stays at the same clock buffers on the rail at y = 1304.1 um, x = 1319 to 1331 um. What changes is
the solver's grid: VDD grows from 500,083 to 907,414 resistors. The solver merges every Metal1 rectangle of a
pin with the rail and joins the nodes of each vertical strip of the result by a resistor as long as the strip's
larger side and as wide as its narrow one. The decaps' supply pins are combs of fingers off the rail. At
x = 1338.905 um a flop's VDD finger below the rail and a decap's finger above it overlap by 5 nm, which leaves a
strip modelled as 1.417 um of Metal1, 5 nm wide, 38.26 ohm across the rail. The rail's resistance from the
worst buffers to the next via stack on their right rises from 13.9 to 40.5 ohm, and the current of that
segment (47.2 uA in both runs) shifts to the stack on the left. With the decaps' pins cut to their rail
rectangle, or disconnected, the same solver gives 2.215 and 2.216 mV on VDD and 1.886 and 1.883 mV on VSS. The
rise is therefore a fault of the solver's model of comb-shaped pins, not of the design, and nothing was
changed. The solver's 1 mOhm tie of all rectangles of one pin shorts about 80% of each decap's length of rail
elsewhere, which lowers the mean drop by 0.06 mV and the VSS worst spot by 0.08 mV. These experiments ran the
router's IR analysis on copies outside make.

Supply, noise and test
----------------------

The droop analysis of release 1.4 against the spare ECO's layout reads 3.256 nF between the rails, against
3.274 nF: the decaps lose 22 pF (2.643 to 2.621 nF) and the spares add 5 pF of logic capacitance (0.631 to
0.636 nF). The first droop at 3 nH per pad is 19.2 mV after the step from idle and 21.1 mV over the virus
frame (19.1 and 21.1 mV in 1.4), the resonance moves from 80.1 to 80.6 MHz, and the passing range of loop
inductance widens from 1.80 to 4.65 nH to 1.80 to 4.70 nH. The die model in the hand-off package is the spare
ECO's.

The glitch analysis on the spare ECO's extracted wires finds every net below 0.40 of the supply at both
corners; the worst is 0.205 at the slow corner on ``net5520`` of the ``scan_en`` tree, as in run M.

The pattern generator reads the final netlist with the spares: 2,244 collapsed faults on the 476 spare cells
form the class unused and stay out of the test coverage's denominator. Test coverage is 98.84% of the
collapsed faults with 5,004 patterns, as in run M, and every other class has run M's count. With the unused
faults counted, fault coverage is 90.83% of all 341,063 collapsed faults. Every pattern replays on the final
netlist without a mismatch, and all 48 faults of the flush sample fail the flush.

XOR and hand-off
----------------

``make eco4_xor`` compares the streams of 1.4 and 1.5 by layer. 21 layers differ, all within the core: the
base layers of the spare cells and their refill (Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0 and NWell 31/0),
Metal1 and its pins and texts (8/0, 8/2, 8/25), the tie wires and the 73 nets routed again on Metal2 to
Metal5 and Via1 to Via4 (10/0, 19/0, 29/0, 30/0, 49/0, 50/0, 66/0, 67/0), and the fill of Metal1 to Metal5
(8/22, 10/22, 30/22, 50/22, 67/22) where the new wires moved it.

The hand-off package in ``build/eisack_eco4/handoff`` holds the GDS with seal ring and fill (sha256
``8d0903481f2e30c3334cd69ef3ce7bcdccd400e401de78b1353ac390df4562d7``), the LEF, the netlist with spares and
decaps, Liberty and SPEF for the slow, typical and fast corners, the SDC of each mode, the pad order, the BIST
sequence, the scan chains, vectors and patterns with the stuck-at report, the IR and IR split reports with the
drop maps, the timing reports, the glitch report, the die model, the virus current and the droop report.

Not run
-------

- No metal-only ECO was made, as none was asked for.
- The spare check's failing case cannot show a pass turned into a fail, because the final layout already
  fails the reach rules. It shows the count of registers out of reach rise and the input off its tie named.
- The glitch analysis and the droop analysis were not made to fail by a simulation that does not converge.
- The spare flops' own timing was not judged, since their data and clock inputs are tied.
