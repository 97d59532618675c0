Release 1.7: a TU-3 change whose H2 a new AU-4 pointer cuts
===========================================================

Release 1.7 mends one fault of the transmitter. A new AU-4 pointer can move the VC-4 after a TU-3's H1 and
before its H2, and the transmitter then moved the TU-3's payload for that frame's increment or decrement
while the pointer that its words carried stayed where it was. The mend changes ``rtl/tx_lane.sv`` alone, so
the chip is laid out again from synthesis, with the noise, capture, decap and spare ECOs run again on the new
database. Outline, floorplan, grid, clock structure and every script are those of release 1.6. Run R, ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of the release commit ``c15c923``, printed ``SIGNOFF
PASS``, and every own check passed with its failing case but the spare check and the noise check.

The fault
---------

Take the AU-4 of group 1 at 714, so that the VC-4 starts in row 2 and each of its TU-3 sends its H1 in row 2,
ahead of the AU-4's H1 in row 3, and its H2 in row 3 after the AU-4's H3. A decrement decided for TU-3 8 goes
out in its H1 with the D bits inverted. If the AU-4 then sends a new pointer (288) in the same row 3, the VC-4
moves before the TU-3's H2, so that neither its H2 nor its H3 is sent. No pointer word is complete, and a
receiver that pairs H1 and H2 replaces the lone H1 by the next one and makes no decrement. The transmitter of
1.6 moved the payload one position at the TU-3's next H2 all the same, while the words went on carrying
pointer 0, and the payload stayed one position off the pointer until the path's next new pointer. An
increment did the same the other way. Where the new alignment brought the TU-3's H3 back without its H2 (728,
then 628), the H3 moved the payload, carried data for a decrement or was followed by a stuff byte.

The cause was that the pointer and the payload offset of one action were updated on separate conditions. The
pointer of an increment or decrement stepped only at an H2 that carried it, while the offset move of the
action was kept aside at the next H1 whether or not its H2 had gone out, and an H3 acted on the action of
the last H1. Each TU-3 entry of the lane now also holds whether the H2 of its action went out. An H3 acts
only after that H2, and at the next H1 an increment or decrement whose H2 never went out is dropped. A new
pointer, whose value is written at its H1, moves the payload at the next H2, also when an H3 came back
without its H2. The specification's rule for a TU-3 pointer across an AU-4 move now covers the move between
the H1 and the H2 (specification, Pointers).

Test
----

The bench run ``h2_cuts`` (113,643 cycles) is a loop at offset 5 with the AU-4 of groups 1 to 3 at 714, 728 and
750. In frame 6 new AU-4 pointers 288, 628 and 560 cut the H2 of an increment (from the offset), a decrement
(from the low-order engine) and a new pointer (from a host write) in each group. The three new alignments
bring the TU-3's H1 again in the same frame (group 1), its H3 without the H2 (group 2) and its next H1 in the
next frame (group 3). TU-3 10 and 12 sit at pointers where the H3 of a decrement and the stuff byte of an
increment would fall on information bytes, so that a wrong byte there shows. The run finds each cut on the
line, checks every byte of the nine TU-3 at the pointer that their words carry, and reads back
``TX_POINTER``, ``TX_EVENTS``, ``PATH_STATUS`` and ``PATH_EVENTS``. The model's three roles take an H1 whose
H2 is cut as no pointer word, and its self check in the ``spi`` run gains such a cut.

On the RTL of release 1.6 the run fails. Each case run alone in a copy of the bench, seven of the nine fail,
with these first lines:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - first failure on the RTL of 1.6
   * - increment, H1 again (TU-3 7)
     - opportunity byte of tributary 3 is d4 (frame 6 row 7 byte 385)
   * - decrement, H1 again (TU-3 8)
     - container fixed stuff is f8, expected 00 (frame 6 row 7 byte 677)
   * - new pointer, H1 again (TU-3 9)
     - passes
   * - decrement, H3 alone (TU-3 10)
     - H3 of path 10 is ed without a decrement (frame 6 row 3 byte 278)
   * - new pointer, H3 alone (TU-3 11)
     - container fixed stuff is f8, expected 00 (frame 6 row 4 byte 198)
   * - increment, H3 alone (TU-3 12)
     - opportunity byte of tributary 8 is b1 (frame 6 row 3 byte 898)
   * - new pointer, next frame (TU-3 13)
     - passes
   * - increment, next frame (TU-3 14)
     - opportunity byte of tributary 10 is 50 (frame 7 row 2 byte 139)
   * - decrement, next frame (TU-3 15)
     - container fixed stuff is f8, expected 00 (frame 7 row 1 byte 527)

On the mended RTL all twelve runs pass in the bench's build, the other eleven at their former cycles, and
``h2_cuts`` passes in the four-state simulator at the same cycle. The run adds 3.3 s of processor time, so the
bench is now 1,185,333 cycles, further over the 40 s that sign-off asks for.

Found and not mended
--------------------

Probes of the loop on the mended RTL, in longer copies of the run that are not part of the bench, showed:

- When a new AU-4 pointer brings a TU-3's H2 and H3 a second time without its H1, the transmitter repeats that
  frame's increment or decrement: it steps the pointer at the repeated H2 and moves the payload at the
  repeated H3. Moving groups 1 and 2 of ``tributaries`` to 714 in the frame after their decrements gives
  ``path 7 acts in frame 7 after frame 6`` and ``path 7 sent DEC 514 in its frame 7, the arbiter rules give
  none``. This was so in release 1.6 as well. No bench run covers it, and ``h2_cuts`` sets its TU-3 pointers
  after its first AU-4 move to keep out of it.
- The chip's receiver drops a cut increment or decrement in all three alignments, as the rule says. A cut new
  pointer arrives as a normal word with a new value, which the receiver accepts on the third equal word, as
  its pointer interpretation does for any new value without a new data flag (frame 8 or 9 of the run). Until
  then it demaps that TU-3 at the old pointer.
- ``TX_EVENTS`` counts a cut increment or decrement, since a path counts its decision when its H1 is built
  (specification, Framer), although the change is not made.

A reading of ``rtl/rx_pointer.sv`` also suggests that its receiver keeps the last pair's action until the
next pair, so that an H3 coming back without its H2 one frame after a decrement would be taken as data again.
That case was not run.

Layout
------

The chain was first built on a working copy with the mend alone. The spare ECO found more room below the
utilization bound than on the layout of 1.6, and sign-off's slack and electrical groups passed on its final
database:

.. code-block:: text

   Spare ECO: 56.333% used, 4773 um2 below 56.5% after the reserve, 19 clusters of 243.1 um2
   PASS  electrical   37 of 37 items passed, 92 s
   PASS  slack        84 of 84 items passed, 93 s
   figures: period_ns=8.5734 setup_slack_ns=0.67092 hold_slack_ns=0.080851

Release run R gave the same figures. Detailed routing leaves the fast-corner hold at +54 ps, and the flow's ECO
stage adds 28 hold buffers, as in 1.6. The capture ECO adds 288 hold cells (283 ``sg13g2_buf_1`` and 5
``sg13g2_dlygate4sd1_1``), 210 of them ahead of scan data inputs and 74 ahead of SRAM inputs.

Release run R
-------------

Run R is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ``c15c923`` beside the specification's
locked limits, with an empty build folder. It started at 03:20 and ended after 120 minutes with exit 2. The
test command of the README ran beside it for its first 21 minutes, on a clone of the same commit with an empty
home folder, and passed 20 of 20 steps.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 107 s
   PASS  slack        84 of 84 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  lvs          26 of 26 items passed, 2398 s
   PASS  drc          3 of 3 items passed, 4332 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=53692 ... cell_area_um2=1.1738e+06 ... power_mw=59.872 period_ns=8.5734 setup_slack_ns=0.67092 hold_slack_ns=0.080851 ...
   SIGNOFF PASS eisack_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run Q, release 1.6
     - run R, release 1.7
   * - setup slack, worst (slow corner)
     - +0.280 ns (channel 0 peak clock gate)
     - +0.671 ns (channel 3 filter multiplier)
   * - hold slack, worst (fast corner)
     - +0.092 ns (pattern SRAM address)
     - +0.081 ns (channel 4 capture SRAM data input)
   * - synthesized cells
     - 53,991
     - 53,692
   * - utilization before the spares, spare clusters
     - 56.373%, 14
     - 56.333%, 19
   * - utilization
     - 56.483%
     - 56.482%
   * - power under the virus
     - 60.150 mW
     - 59.872 mW
   * - static drop, VDD and VSS
     - 2.36, 1.82 mV
     - 2.20, 1.77 mV
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (the same four survivors)
   * - stuck-at patterns, test coverage
     - 5,047, 98.84%
     - 5,040, 98.83%

The mend moved the netlist enough for a new placement, and the worst setup path is none of the
changed logic. The GDS of run R has SHA-256
``fb95daa0ba9381d456a9a23d1d9765007ccb1c34640cf0497ba64e73f9c12cf9``.

Own checks
----------

Passed in run R, each with its failing case: clock-cell drop 3.8 mV, reset from X on the RTL and the
synthesized netlist, floorplan rules on the placed and the routed chip, BIST replay, scan shift on 16 chains,
the decap check (81,434 decaps), the pattern replay of 5,040 patterns and the flush sample, the bench in four
states (12 of 12 runs, ``h2_cuts`` at 113,643 cycles), the XOR of the streams before and after the spares (20
layers differ), the glitch analysis (6,173 nets, worst 0.275 of the supply at the slow corner and 0.279 at the
fast, both on ``net226`` of the ``scan_en`` tree) and the droop analysis (3.234 nF, first droop 18.9 mV after
the step from idle and 23.0 mV over the virus frame at 3 nH). The SPI inputs meet their budget with +6.986 ns
of recovery at the slow corner and +0.409 ns of removal at the fast corner. The spare check's failing case
passed, and two checks failed:

.. code-block:: text

   SPARE CHECK FAIL: 705 registers of the loops and the receive units lie beyond 150.0 um of every cluster
   SPARE CHECK FAIL: 8581 logic cells lie beyond 300.0 um of every cluster
   NOISE FAIL 2 net(s) flagged, worst clk_reset_net_1440 at 0.63 of the supply

The reach rules miss by less than in 1.6, with 19 clusters in place of 14, and stand in ``signoff/pending``
as before.

The noise check reads the router's coupling estimate on the final wires. It flags two nets of the ``clk``
reset tree, ``clk_reset_net_1440`` and ``clk_reset_net_1439``, 2.1 mm each and driven by ``sg13g2_buf_8``. The
noise ECO wants ``sg13g2_buf_16`` at the head of each, and may move those trunk buffers by up to 60 sites
along their rows to find room. On this placement the nearest room lies 275 um and 31 um along the rows, so
both kept their size:

.. code-block:: text

   Noise ECO: 210 cells resized, 0 of them moved
   Noise ECO: 29 cells kept their size for want of room: ... clk_reset_buffer_1440 clk_reset_buffer_1439 ...

In run Q two trunk buffers moved to find room, and no net was flagged. The glitch analysis, the specification's check of
coupling from release 1.3 on, bounds both nets at 0.181 and 0.141 of the supply at the slow corner and 0.253
and 0.195 at the fast, against 0.40, and no simulation was needed. The estimate's warning level lies near
0.62, so its figure of 0.63 is above it by little. The miss stands in ``signoff/pending`` with its figure and
cause. A probe on run R's final database, with both buffers swapped to ``sg13g2_buf_16`` in place and their
overlap with the cells beside them left aside, read no flagged net in the estimate, so room for the larger
cell is what the two nets need. No change of the noise ECO was tried in this release. Its failing case, which ``make signoff`` skips
once the check itself has failed, was run on run R's build folder afterwards and flags 21 nets of the
chip's own layout before the noise ECO, worst ``clk_reset_net_1434`` at 0.68, as it must.

Not run
-------

The index checks were not run on ``h2_cuts``. The case of a TU-3 H2 and H3 sent again without their H1 is not
in the bench, and no change was made for it.
