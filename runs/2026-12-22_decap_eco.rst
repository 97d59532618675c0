Decap ECO and release 1.4
=========================

Release 1.4 is commit ``7abaea5``: the routed database of release 1.2 with the kit's decoupling cells in every
free site (the decap ECO, ``eco/decap.tcl``), signed off with ``signoff/eisack_eco3.toml``, and the die's supply
model in the hand-off package (specification, Supply decoupling). Run M is ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of that commit beside the specification's locked limits, with an
empty build folder. It started at 12:56 and ended after 97 minutes with exit 0: 3 for the flow to the chip's
routed database, under a minute for each of the three ECOs, 3 for the decap ECO's GDS, 61 for the sign-off
run (60 of them in the rule deck), 6 for the own checks on the layout and the pattern generation, 9 for the
replay, 6 for the stream of 1.2 and the XOR, 2 for the glitch analysis and its failing case and 4 for the
droop analysis.

Verdict
-------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 258 s
   PASS  power        5 of 5 items passed, 566 s
   PASS  ir           2 of 2 items passed, 773 s
   PASS  routing      6 of 6 items passed, 1373 s
   PASS  lvs          26 of 26 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 3632 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        30 of 30 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eisack_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks in the same make call:

.. code-block:: text

   PASS worst clock tree cell clkbuf_9_5_0__000786_ at 3.9 mV        (limit 12.96 mV, and 4.2 mV from run H)
   RESET X PASS: irq, tx_clk, spi_miso and tx_data known in all 15000 cycles after reset
   Floorplan rules: all met                                          (placed and routed chip)
   BIST REPLAY PASS: 7 frames, 6 reads as expected
   SCAN SHIFT PASS: every strobe of 1337 cycles matches on 16 chains
   DECAP CHECK PASS: 82662 decaps on their rails, no Metal1 within spacing of a decap
   NOISE PASS: the estimate flags no net ahead of a set or reset pin
   PATTERN REPLAY PASS patterns=5004 strobes=51516214
   0 of 9 runs failed
   XOR: 7 layers differ
   GLITCH PASS slow: 0 net(s) over 0.4 of the supply
   GLITCH PASS fast: 0 net(s) over 0.4 of the supply

The failing cases failed as they must:

.. code-block:: text

   BIST REPLAY FAIL frame 4, BIST_STATUS (0801): read 0b2c2002, expected 00000002 under mask ffffffff
   DECAP CHECK FAIL: 1 decap supply pins are off their rail, such as DECAP_0_3170/VDD
   DECAP CHECK FAIL: Metal1 of 1 nets meets a decap, such as _000007_
   NOISE FAIL 25 net(s) flagged, worst net7887 at 0.74 of the supply
   FAIL pattern 186 unload tx_data[13] cycle 240 (tester cycle 902): expected 1, seen 0
   FAIL not detected by the flush: u_pad_scan_en p2c stuck-at-1
   GLITCH FAIL fast: 1 net(s) over 0.4 of the supply
   DROOP FAIL: tests/cases/droop/virus_current_short.csv: current ends at 42.6 ns, the run needs 128429.5 ns
   DROOP FAIL: layout file build/eisack/logs/droop_bad/before/final.def is missing or empty

The decap check's failing case moves ``DECAP_290_414`` one site left over a routed wire and takes
``DECAP_0_3170`` off its VDD rail. The noise check's failing case is the layout of 1.0, the pattern replay's
``_082890_`` ``A1`` stuck at 1, the flush's the ``scan_en`` pad stuck at 1, the glitch analysis's one coupling
of ``net5520`` raised fifteen times, and the droop analysis's a current file of five cycles and a layout
folder without its DEF. The flush sample detected 48 of 48 planted faults.

The decap ECO
-------------

The ECO reads the routed database of 1.2 (``build/eisack_eco2/final.odb``), takes out its fill and places
73,773 ``sg13g2_decap_8`` and then 8,889 ``sg13g2_decap_4``, 82,662 decaps, with one- and two-site fill in what
is left. Before routing, 2,504 Metal1 segments and 2,507 Metal1 vias of 2,411 nets lay over the outline of a
decap, and none came within the Metal1 spacing of a decap's shapes, so no net was routed again. Its log:

.. code-block:: text

   Decap ECO: 73773 sg13g2_decap_8
   Decap ECO: 8889 sg13g2_decap_4
   Decap ECO, before routing: 2504 Metal1 segments and 2507 Metal1 vias of 2411 nets over decaps
   Decap ECO, before routing: 0 Metal1 segments and 0 Metal1 vias of 0 nets meet a decap's Metal1
   Decap ECO: 0 nets routed again
   Decap ECO, after routing: 2504 Metal1 segments and 2507 Metal1 vias of 2411 nets over decaps
   Decap ECO, after routing: 0 Metal1 segments and 0 Metal1 vias of 0 nets meet a decap's Metal1
   Decap ECO: 0 cells added (), 0 logic cells moved or changed

The circuit simulation of the droop analysis gives 33.77 fF (3.2 ohm in series) for ``sg13g2_decap_8`` and
17.07 fF (6.3 ohm) for ``sg13g2_decap_4``, so the decaps add 2.643 nF to the 0.631 nF of the logic cells,
3.274 nF in all. A gap of one to three sites, or what is left of a longer one, holds plain fill, so the
decaps stay below a figure of 34 fF for every seven free sites.

How sign-off counts the decaps, read in run M on the ECO's layout:

- The size group counts the synthesized netlist, ``52230 cells (at most 96000), buffers and ties aside; 64000
  planned``, with ``synth_cells`` at 53,894 as in run L. The decaps are not in that netlist, so the locked
  ceiling of 64,000 does not count them and no cap on their number was needed.
- The placement group's ``placed_cells`` is 63,388 and ``utilisation_pct`` 56.2177, both as in run L, so
  neither counts the decaps.
- The power group read all 82,662 decap instances from the kit's Liberty (``power/instances.tsv``): 15.43 uW
  of leakage at the slow corner, and no internal or switching power. Leakage is 0.0894 mW in all and the total
  60.111 mW, against 60.10 mW in run L.

The placement trial (``make decap_trial``) repeats the ECO on scratch copies in ``build/decap_trial``, once with
the decaps put in as fill after routing (``fill``, no reroute) and once with every net that has Metal1 over a
decap's outline routed again (``rerouted``), and runs sign-off's checks on each with its own ``--out``.

Both cases ran on the working build of commit ``7abaea5``, whose database of 1.2 equals run M's (its stream
has the same checksum). Metal1 over free sites counts the routed Metal1 segments and Via1 cuts of signal nets
that lie over a decap's outline, and those that meet one come within the Metal1 spacing of a decap's shapes.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 14 36

   * - case
     - Metal1 over free sites
     - meeting a decap
     - nets routed again
     - sign-off checks
   * - fill
     - 2,504 segments, 2,507 vias, 2,411 nets
     - 0
     - 0
     - size, placement, power and routing pass. The stream is the decap ECO's, checksum ``58af3a09...c633``,
       so run M's rule decks and LVS stand for it.
   * - rerouted
     - 2,109 segments, 2,111 vias, 2,014 nets, after the reroute
     - 0
     - 2,411, with no router violation left
     - routing, LVS (26 of 26) and the rule decks (3 of 3, 3493 s) pass. Stream checksum
       ``4f5f3fe2...9270``, wire length 3,309,300 um against 3,311,214 um.

Neither case has a counted marker in any deck. Both, like run M and every earlier run, have the same 821
markers that sign-off does not count, all where a bond pad meets its I/O cell:

.. code-block:: text

   rule        markers  first marker (um)
   Pad.fR_M2       489  (2096, 1974.63) to (2100, 1998)
   Pad.fR_M3        61  (385, 143) to (455, 147)
   Pad.fR_M4        61  (385, 143) to (455, 147)
   Pad.fR_M5        61  (385, 143) to (455, 147)
   Pad.fR_TM1       61  (385, 143) to (455, 147)
   Pad.fR_TM2       88  (385, 143) to (387.5, 147)

The density deck, the front and back decks and the well deck found nothing else. Activ covers 36.2% of the die
in the stream of 1.2 and 38.1% with the decaps, and 41.2% in the densest 800 um window (stepped by 400 um),
against the deck's 55% and 65%. These three figures were measured with KLayout on the two streams outside
``make`` and are not repeated by any target; the density deck itself passed.

The detailed router keeps signal Metal1 to pin access: the segments over a decap's outline are wire ends
reaching 0.08 um past the edge of the next cell and via enclosures of 0.145 um, and none comes near the
decap's shapes. Routing them again moved 397 nets off the decaps and left the rest at the same cell edges. So
the kit's decaps put in after routing short no routed wire on this layout, and the reroute of case (b) gains
nothing. The ECO keeps the reroute for any net that would meet a decap, and ``make decap_check`` checks the
final database.

Slack against run L
-------------------

Every setup and hold slack of run M equals run L's to the picosecond, since no net was routed again. In ns:

======== ================ ================ ================
mode     slow             typical          fast
======== ================ ================ ================
func     +0.807 / +0.391  +3.041 / +0.230  +4.039 / +0.117
bist     +0.807 / +0.391  +3.041 / +0.230  +4.039 / +0.117
shift    +8.646 / +0.391  +10.875 / +0.230 +11.963 / +0.117
capture  +8.646 / +0.391  +10.874 / +0.222 +11.963 / +0.116
======== ================ ================ ================

The ECO's own timing of all twelve scenes, on its extraction after the ECO, reads up to 5 ps less setup slack
than before it (``func`` slow +0.758 to +0.754 ns, ``shift`` slow +8.414 to +8.409 ns) and hold the same or up
to 2 ps more. The ECO's extraction, which also writes the hand-off's SPEF, counts the decaps' Metal1 beside
the wires: against the SPEF of 1.2, 34,666 nets gain capacitance, 3.6 pF in all (0.65%) and at most 9 fF on
``net9573``. Sign-off's slack is unchanged.

The frozen check against the final DEF of release 1.2 kept ports, logic, clock trees, placement, pins, pin
order and outline, with 0 cells added, removed, resized or moved and 0 nets rerouted. Static drop at the virus
current is 2.33 mV on VDD (0.216%) and 1.80 mV on VSS, against 2.215 mV and 1.88 mV in run L and the goal of
2.415 mV. The worst clock cell sees 3.9 mV, against 4.0 mV in run L. The cause of the 0.11 mV rise on VDD was
not traced. No DRC marker was counted and LVS is clean. Coverage is 99.03% of lines and 98.38% of branches,
mutants 27 of 30 and 19 of 20, as in run L.

Glitch analysis
---------------

On the decap ECO's wires the worst peak is 0.205 of the supply at the slow corner and 0.193 at the fast corner,
both on ``net5520`` of the ``scan_en`` tree, against 0.210 and 0.197 on the layout of 1.2 in run L. Every one
of the 6,138 nets is below 0.40: 6,003 passed by their bound and 135 simulated at the slow corner, 6,038 and
100 at the fast corner. The ``clk`` tree's worst peak is 0.121, the ``clk`` reset tree's 0.115.

Supply droop
------------

``make droop`` in run M wrote the figures of the specification's Supply decoupling section line for line
(``build/eisack_eco3/droop/eisack_droop.txt``). The virus moves 281 pC a cycle (179.3 pC clock, 100.7 pC
data on average, and 0.083 mA leakage), the grid resistance is 54.1 mohm on VDD and 43.2 mohm on VSS, and the
densest cycle carries 1.66 times the mean data charge. At the nominal 3 nH per pad the first droop falls from
92.4 mV to 19.1 mV after the step from idle, and from 103.8 to 21.1 mV over the frame. The resonance moves from
183 to 80 MHz and its peak impedance from 12.2 to 2.7 ohm. With the decaps the droop stays within 54 mV from
1 to 5 nH and the resonance clears 116.64 and 58.32 MHz by 10% below 1.15 nH and from 1.80 to 4.65 nH. Before
them only 1 nH passes.

Stuck-at test
-------------

The patterns of ECO 3's final netlist are those of run L: 5,004 patterns, 261,885 collapsed faults detected by
the patterns and 47,901 by the chain flush, test coverage 98.84% collapsed and 97.91% full, fault coverage
91.43%. The replay passed with 51,516,214 strobes.

Streams and hand-off
--------------------

The stream of 1.2, built again in run M from the flow's scripts with the corrected comment in
``flow/settings.tcl``, keeps run L's checksum ``187581fd...401e``. ``build/eisack_eco3/xor.txt`` compares it
with the decap ECO's stream by layer. Seven layers differ, all inside the core rows (359.6 to 1883.9 um across,
363.0 to 2396.4 um up), except Metal1 fill:

.. code-block:: text

      layer  polygons       area um2  texts
        1/0    162501  404716.640400      0     Activ
        5/0    102934  461546.678175      0     GatPoly
        6/0   1269258   32493.004800      0     Cont
        8/0    478194  340337.137200      0     Metal1
       8/22     29309  110147.470400      0     Metal1 fill, from 353.9 to 1916.2 um across
       8/25         0       0.000000 513538     Metal1 text
       14/0        48       7.948800      0     pSD

No layer above Metal1 differs, so no routed wire moved, and Activ and GatPoly fill are unchanged. The Metal1
fill differs where the decaps' rails now take space. The Metal1 labels that differ are the ``VDD`` and ``VSS``
labels of the decaps and of the fill cells whose widths changed.

``build/eisack_eco3/handoff`` holds ``eisack.gds``, ``eisack.lef``, ``eisack.v``, the Liberty and SPEF of the
three corners, the SDC of ``func``, ``bist``, ``shift`` and ``capture``, the pad order, the scan chains, vectors
and patterns, the stuck-at report, the BIST sequence, the IR and timing reports, the drop maps, the glitch
report, and the die model ``eisack_die.sp``, the virus current ``eisack_virus_current.csv`` and the droop
report ``eisack_droop.txt``.

.. code-block:: text

   58af3a09f6948f216825d1b52db49c4daeafdfd650da8580e3e771df9b6fc633  eisack.gds
   514f2d643b6db8b5b99978750f8817751f431625aa62bb08dc6b82bffd0281c8  eisack_die.sp

Continuous integration
----------------------

``.ci/run`` from a fresh clone with an empty ``HOME`` passed 20 of 20 steps on the release commit ``7abaea5``
in 8 minutes, while run M was in its own checks, on ``74dfa68`` (the record of run M) in 9 and on
``48f33ab`` in 9, the last two side by side.

Not run
-------

- The SRAMs and the wells are left out of the die capacitance (specification, Supply decoupling).
- The droop analysis was not made to fail by a simulation that does not converge.
- Sign-off's slack of the configurations of 1.0 to 1.3 was not run again; their targets (``make signoff_eco2``,
  ``signoff_eco1``, ``signoff_chip``) are kept unchanged.
