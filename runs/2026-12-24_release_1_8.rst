Release 1.8: a TU-3 H2 and H3 that a new AU-4 pointer sends again
=================================================================

Release 1.8 mends one fault of the transmitter. A new AU-4 pointer can start the VC-4 again between a TU-3's
H1 and H2, so that the TU-3's H2, and then its H3, pass a second time without the H1. The transmitter made
the TU-3's change of that frame at each of them. The mend changes ``rtl/tx_lane.sv`` alone, so the chip is
laid out again from synthesis, with the noise, capture, decap and spare ECOs run again on the new database.
The noise ECO may now also move a ``clk`` reset trunk buffer to a neighbouring row, which the layout of 1.7
needed. Run S, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of the release commit
``beffe62``, printed ``SIGNOFF PASS``, and every own check passed with its failing case but the spare check.

The fault
---------

Take the AU-4 of group 0 at 590, so that its VC-4 starts in row 0 and TU-3 5 sends its H1, H2 and H3 in rows 0
to 2, ahead of the AU-4's H1 in row 3. An increment of TU-3 5 goes out in its H1 and H2 and moves the payload
at its H3. If the AU-4 then sends a new pointer (705) in row 3, the new VC-4 starts again at its byte 234,
between the TU-3's H1 and H2, and the TU-3's H2 and H3 pass again in rows 3 and 4. The transmitter of 1.7
stepped the pointer again at the repeated H2, from 1 to 2, and moved the payload again at the repeated H3,
with a second stuff byte. A decrement did the same the other way, and its repeated H3 carried data again.
With the AU-4 of group 2 at 628 and then 762, the TU-3's H2 passes again before its H3. There an increment or a
decrement stepped the pointer twice and moved the payload once, and a new pointer moved the payload only at
the H3, one VC-4 row after the receiver applies it.

The cause was that a change acted at every H2 and H3 until the next H1, not once. The pointer stepped at
every H2 of an increment or decrement, an H3 acted whenever the action's H2 had gone out, and a change whose H3
had not come waited for the next H1 before the next H2 could make it. Each TU-3 entry of the lane now also
holds whether its last H3 made the move. The pointer steps at the frame's first H2 only. An H3 acts only
while the move is due, the stuff byte of an increment follows only the H3 that made the move, and an H2 that
comes again while the move is due makes it there. The specification's rule for a TU-3 pointer across an AU-4
move now covers the H2 and H3 sent again (specification, Pointers).

Test
----

The bench run ``h2_cuts`` gains two cases in frame 10, after its nine cases of a cut H2. New AU-4 pointers
send the H2 of the TU-3 of group 0 (590 to 705) again after their H3, and of group 2 (628 to 762) again
before it. In each group one TU-3 takes a new pointer (369), one an increment (from the low-order engine) and
one a decrement (from the offset). The run checks every byte of the six TU-3 at the pointer that their words
carry, that each sends its H2 again once, that each change is made once in the pointer words of frame 11 and
in ``TX_POINTER``, and reads back ``TX_EVENTS``, ``PATH_STATUS`` and ``PATH_EVENTS``. The model follows the
specification's rule in its transmitter rules and its own line, and its self check in the ``spi`` run gains
the two cases. The run now takes 171,919 cycles, against 113,643, and the bench 1,243,609.

On the RTL of release 1.7 the run fails. With ``+repeat_path``, which leaves one TU-3 its change, five of the
six cases fail, with these first lines:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - first failure on the RTL of 1.7
   * - new pointer, after the H3 (TU-3 4)
     - passes
   * - increment, after the H3 (TU-3 5)
     - opportunity byte of tributary 1 is 92 (frame 10 row 5 byte 100), then ``TX_POINTER[5]`` reads 2
   * - decrement, after the H3 (TU-3 6)
     - H3 of path 6 is ec without a decrement (frame 10 row 4 byte 164)
   * - decrement, before the H3 (TU-3 10)
     - opportunity byte of tributary 6 is d8 (frame 10 row 3 byte 1022)
   * - new pointer, before the H3 (TU-3 11)
     - container fixed stuff is a4, expected 00 (frame 10 row 4 byte 114)
   * - increment, before the H3 (TU-3 12)
     - container fixed stuff is f8, expected 00 (frame 10 row 4 byte 502)

The whole run on the RTL of 1.7 stops with ``opportunity byte of tributary 6 is d8 (frame 10 row 3 byte
1022)`` first. On the mended RTL all twelve runs pass in the bench's build and in the four-state simulator,
and the index checks pass in every run.

Layout
------

Run R's layout of 1.7 kept ``sg13g2_buf_8`` on two trunk buffers of the ``clk`` reset tree, since no room for
``sg13g2_buf_16`` lay within 60 sites along their rows. The noise ECO now looks up to four rows up or down as
well, at the nearest free place. On a build of the release 1.7 commit with that script the two buffers moved
and the noise check passed on the ECO's database:

.. code-block:: text

   Resized: clk_reset_buffer_1440 to sg13g2_buf_16, moved by 2.88 um along the row and 2 rows down
   Resized: clk_reset_buffer_1439 to sg13g2_buf_16, moved by 23.04 um along the row and -1 rows down
   NOISE PASS: the estimate flags no net ahead of a set or reset pin

On the layout of 1.8 the three trunk buffers become ``sg13g2_buf_16``, and one of them moves by 14.4 um along
its row. The flow's ECO stage adds 33 hold buffers, and the capture ECO 195 hold cells. The utilization before
the spares is 56.416%, against 56.333% in 1.7, so the bound allows 9 spare clusters:

.. code-block:: text

   Spare ECO: 56.416% used, 2202 um2 below 56.5% after the reserve, 9 clusters of 243.1 um2

Sign-off's slack, electrical and placement groups passed on a working build of the chain before the release
run, with the figures that run S gave. A first whole run of the same layout was stopped in its rule decks to
start run S on the release commit.

Release run S
-------------

Run S is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ``beffe62`` beside the specification's
locked limits, with an empty build folder. It started at 08:10 and ended after 194 minutes with exit 2, on
the spare check alone. The rule decks took 7,107 s, against 4,332 s in run R, with the test command of the
README running beside them for its first 19 minutes on a clone of the same commit with an empty home folder.
That test command passed 20 of 20 steps.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1421 s
   PASS  lvs          26 of 26 items passed, 2498 s
   PASS  drc          3 of 3 items passed, 7107 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=53750 ... cell_area_um2=1.1739e+06 ... power_mw=60.662 period_ns=8.5734 setup_slack_ns=0.38656 hold_slack_ns=0.088678 ...
   SIGNOFF PASS eisack_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run R, release 1.7
     - run S, release 1.8
   * - setup slack, worst (slow corner)
     - +0.671 ns (channel 3 filter multiplier)
     - +0.387 ns (channel 3 filter step into the register read data)
   * - hold slack, worst (fast corner)
     - +0.081 ns (channel 4 capture SRAM data input)
     - +0.089 ns (low pattern SRAM input from the register bus)
   * - synthesized cells
     - 53,692
     - 53,750
   * - utilization before the spares, spare clusters
     - 56.333%, 19
     - 56.416%, 9
   * - utilization
     - 56.482%
     - 56.487%
   * - power under the virus
     - 59.872 mW
     - 60.662 mW
   * - static drop, VDD and VSS
     - 2.20, 1.77 mV
     - 2.61, 1.79 mV
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (the same four survivors)
   * - stuck-at patterns, test coverage
     - 5,040, 98.83%
     - 5,048, 98.83%
   * - router's coupling estimate, flagged nets
     - 2
     - 0

The worst setup path is none of the changed logic. The GDS of run S has SHA-256
``176909548b9fd636661663e2f61df205141c2bfb0c9e5ffeafceabc8c782ebad``. The rise of the VDD static drop from
2.20 to 2.61 mV was not traced. It stays far below the limit of 17.3 mV.

Own checks
----------

Passed in run S, each with its failing case: clock-cell drop 4.1 mV, reset from X on the RTL and the
synthesized netlist, floorplan rules on the placed and the routed chip, BIST replay, scan shift on 16 chains,
the decap check (80,942 decaps), the noise check (no flagged net, and 19 on the chip's own layout before the
noise ECO in its failing case), the pattern replay of 5,048 patterns and the flush sample, the bench in four
states (12 of 12 runs, ``h2_cuts`` at 171,919 cycles), the XOR of the streams before and after the spares (20
layers differ), the glitch analysis (6,254 nets, largest simulated glitch 0.221 of the supply at the slow
corner and 0.212 at the fast) and the droop analysis (3.220 nF, first droop 21.3 mV at 3 nH). The SPI
registers meet every recovery check with +5.008 ns or more at the slow corner and ``spi_cs_n`` its removal
with +0.356 ns at the fast corner. The spare check's failing case passed, and the spare check failed:

.. code-block:: text

   SPARE CHECK FAIL: 1623 registers of the loops and the receive units lie beyond 150.0 um of every cluster
   SPARE CHECK FAIL: 23179 logic cells lie beyond 300.0 um of every cluster

The utilization bound leaves room for 9 clusters on this layout, against 19 in 1.7, so the reach rules miss by
more. They stand in ``signoff/pending`` as before. ``make signoff`` now runs each failing case even when its
check fails.

Found and not mended
--------------------

- The chip's receiver counts a TU-3 new pointer whose H2 a new AU-4 pointer sends again as two new data flags in
  ``PATH_EVENTS``, where ``TX_EVENTS`` counts one. It reads the repeated H2 with the last H1, which carries the
  flag, as its pointer interpretation says. The bench's receiver rules count it the same way.
- The model takes any TU-3 H2 with no H1 since the last H2 as one sent again. An H2 whose H1 a move skips
  would be misread, and no run makes one.
- No run moves the VC-4 between a TU-3's H3 and the byte after it, where the stuff byte of an increment would
  be sent again without its H3. The lane clears the record of the move at that byte, so that a repeated one
  carries data, but this was read, not run.
- A repeated H2 after an increment or decrement is free, so its value is not checked.
