Release 1.9: the core ring's TopMetal2 lines 5.0 um apart
=========================================================

Release 1.9 is the layout of release 1.8 with one metal change. On the north and south sides the core ring's
two TopMetal2 lines, each 12 um wide, stood 3.0 um apart over 1,556.5 um. The kit's recommended rule TM2.bR
asks for 5.0 um beside a TopMetal2 line wider than 5 um where two lines run side by side for more than 50 um,
so the stream of 1.8 broke it twice, at (1121.76, 345.38) and (1121.76, 2414.02). Sign-off's rule deck did
not report it. Run T, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of the release commit
``21af6d3``, printed ``SIGNOFF PASS`` for ``signoff/eisack_eco5.toml``, and every own check passed with its
failing case but the spare check.

Cause
-----

The floorplan's ring settings put the VDD and VSS lines 3.0 um apart all round (``core_ring_spacing``). That
meets TM2.b (2.0 um) and, on the west and east sides, TopMetal1, which has no rule for wide lines. The rule
deck of the kit runs TM2.bR, but as a separation between TopMetal2 and its own wide part, which reports no
marker even on two plain lines of 12 um, 3 um apart and 200 um long. We ran the kit's deck by hand, table
``topmetal2`` with the recommended rules on, on the stream of 1.8 in deep and in flat mode, and on that small
case. All three runs found nothing.

Fix
---

The ring ECO (``eco/ring.tcl``) runs on the spare ECO's routed database. On each side it finds the two
TopMetal2 ring lines, measures their space and moves the inner line, VSS, toward the core by the 2.0 um that
are missing, with the 21 TopVia2 vias on it (19 strap ends and two corners). The TopMetal1 ring and straps of
VSS already reach across the new place, so no TopMetal1 shape changes. The inner line keeps 2.0 um from the
core's edge.

.. code-block:: text

   Ring ECO: south side, VSS line moved 2.0 um with 21 vias, 3.0 um from the VDD line before and 5.0 um after
   Ring ECO: north side, VSS line moved -2.0 um with 21 vias, 3.0 um from the VDD line before and 5.0 um after
   Ring ECO: 2 TopMetal2 lines and 42 TopVia2 vias moved
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The configuration's ``[frozen]`` table keeps the netlist, every cell in its place with ``base_layers``, the
pins and the outline, and every wire and via from Metal1 to TopVia1. A first try that listed TopMetal1 as
well failed with one change, a moved corner via, because the check counts TopVia2 vias on their lower layer.
TopMetal1 is therefore left out, and the DEFs before and after differ in the two ring lines and the 42 vias
alone.

``make wide_space`` (``scripts/wide_space.py``) measures TM2.bR as the kit states it, on TopMetal2's drawn and
fill shapes in the stream. It keeps the parts wider than 5.0 um by opening the metal, takes every pair of
facing edges closer than 5.0 um over a projection of more than 50 um, and reports those where one edge runs
along a wide part for more than 50 um. A small case with a 4.9 um space beside a wide line over 60 um gave one
marker, and spaces of exactly 5.0 um, or beside 4 um lines, gave none. Its failing case is the spare ECO's
stream:

.. code-block:: text

   TM2.bR at (1121.76, 345.38): 3.000 um over 1556.5 um beside a wide line
   TM2.bR at (1121.76, 2414.02): 3.000 um over 1556.5 um beside a wide line
   WIDE SPACE FAIL: 2 spaces under 5.0 um beside a TopMetal2 line wider than 5.0 um

Before the release run, sign-off's ``frozen`` group passed on a working build of the ECO, and its ``power``,
``ir`` and ``grid`` groups gave the drops of run S.

Release run T
-------------

Run T is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ``21af6d3`` beside the specification's
locked limits, with an empty build folder. It started at 20:39 and ended after 93 minutes with exit 2, on the
spare check alone. The rule decks took 3,628 s. The test command of the README ran beside it for 12 minutes on
a clone of ``75296fa``, which adds only the tool notes, with an empty home folder, and passed 20 of 20 steps.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 394 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  lvs          26 of 26 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 3628 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS eisack_eco5: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run S, release 1.8
     - run T, release 1.9
   * - TM2.bR spaces (``make wide_space``)
     - 2, at 3.0 um (the failing case)
     - 0
   * - setup slack, worst (slow corner)
     - +0.38656 ns
     - +0.38657 ns, the same path
   * - hold slack, worst (fast corner)
     - +0.088678 ns
     - +0.088678 ns, the same path
   * - utilization
     - 56.487%
     - 56.487%
   * - power under the virus
     - 60.662 mW
     - 60.662 mW
   * - static drop, VDD and VSS
     - 2.61, 1.79 mV
     - 2.61, 1.79 mV
   * - RTL check, compare points on random cycles
     - 213
     - 182
   * - rule decks
     - 7,107 s
     - 3,628 s

The setup slack moves by 0.01 ps. In the ECO's own extraction one net's total capacitance changed, by 0.02%. The GDS of run T has SHA-256
``7f99fa78ed75f5430084911a64b2871b8fc7e10adb8b3557a50519c97de86751``, the same as the working build's.
The XOR against the stream of 1.8 finds three layers that differ: TopVia2 (133/0), TopMetal2 (134/0) and the
TopMetal2 fill (134/22), which the fill script lays again near the south side.

Own checks
----------

Passed in run T, each with its failing case: the TopMetal2 space beside wide lines, clock-cell drop 4.1 mV,
reset from X on the RTL and the synthesized netlist, floorplan rules on the placed and the routed chip, BIST
replay, scan shift on 16 chains, the decap check (80,942 decaps), the noise check (no flagged net, and 19 on
the chip's own layout in its failing case), the replay of 5,048 patterns at 98.83% test coverage and the flush
sample, the bench in four states (12 of 12 runs), the glitch analysis (6,254 nets, largest simulated glitch
0.221 of the supply at the slow corner and 0.212 at the fast) and the droop analysis (3.220 nF, first droop
21.3 mV at 3 nH before and after the ring ECO). The SPI registers meet every recovery check with +5.008 ns
or more at the slow corner, and ``spi_cs_n`` its removal with +0.356 ns at the fast corner. The spare check
failed as in run S:

.. code-block:: text

   SPARE CHECK FAIL: 1623 registers of the loops and the receive units lie beyond 150.0 um of every cluster
   SPARE CHECK FAIL: 23179 logic cells lie beyond 300.0 um of every cluster

Not done
--------

- The chip's own flow still draws the ring 3.0 um apart, and the ECO mends it on the routed database. A new
  layout from synthesis would need the ECO again, or the floorplan's ring spacing changed.
- The kit's other recommended rules were not measured by a script of our own. They limit the MIM area and the
  npn count, which the chip does not use, and the exit metal of a pad (Pad.fR), whose markers where a bond
  pad meets its I/O cell sign-off notes and does not count.
- The wide-space check reads TopMetal2 only. TopMetal1 has no rule for wide lines in the kit.
