Release 1.3
===========

Release 1.3 is commit ``9327dad``: the routed database and GDS of release 1.2, signed off again with the glitch
analysis of the coupling noise target (``2026-12-22_glitch_analysis.rst``), the clock pins added to the table of
tolerated glitches, and the bench's frame start taken where the own line builds its words. Every net met the
target on the layout of 1.2, so no ECO was made and the release runs the configuration of 1.2,
``signoff/eisack_eco2.toml``. Run L is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of that commit
beside the specification's locked limits, with an empty build folder. It started at 02:29 and ended after 165
minutes with exit 0: 6 for the flow to the chip's routed database, under a minute for each ECO, 7 for the GDS,
102 for the sign-off run (most of it in one rule deck), 10 for the pattern generation, 14 for the replay, 11
for the stream of 1.1 and the XOR, 2 for the glitch analysis of 1.2 and its failing case, and 6 for the
analysis of 1.0 beside the router's estimate.

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        18 of 18 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eisack_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks in the same make call:

.. code-block:: text

   PASS worst clock tree cell clkbuf_leaf_3__000786_ at 4.0 mV
   BIST REPLAY PASS: 7 frames, 6 reads as expected
   SCAN SHIFT PASS: every strobe of 1337 cycles matches on 16 chains
   NOISE PASS: the estimate flags no net ahead of a set or reset pin
   PATTERN REPLAY PASS patterns=5004 strobes=51516214
   FAIL pattern 186 unload tx_data[13] cycle 240 (tester cycle 902): expected 1, seen 0
   0 of 9 runs failed
   XOR: 15 layers differ
   GLITCH PASS slow: 0 net(s) over 0.4 of the supply
   GLITCH PASS fast: 0 net(s) over 0.4 of the supply
   GLITCH FAIL fast: 1 net(s) over 0.4 of the supply

The failing cases failed as they must: the BIST replay with a stuck bit, the noise check on the layout of 1.0
(25 nets), the pattern replay with ``_082890_`` ``A1`` stuck at 1 (pattern 186, the line above the bench's),
the flush with the ``scan_en`` pad stuck at 1, and the glitch analysis with one coupling raised (the last line
above). Reset from X on the RTL and the synthesized netlist, the floorplan rules on the placed and the routed
chip, the scan shift replay and the flush sample (48 of 48 planted faults detected) passed.

Glitch analysis
---------------

No ECO was made, so the figures before and after are those of the layout of 1.2. They equal the figures of the
working build in ``2026-12-22_glitch_analysis.rst`` line for line.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 14 19 19

   * - group, release 1.2
     - nets
     - passed by bound slow / fast
     - simulated slow / fast
     - worst peak slow (width)
     - worst peak fast (width)
   * - ``scan_en`` pad and tree
     - 1,819
     - 1,727 / 1,751
     - 92 / 68
     - 0.210 (0.30 ns) ``net5520``
     - 0.197 (0.11 ns) ``net5520``
   * - ``clk`` reset tree
     - 1,438
     - 1,388 / 1,409
     - 50 / 29
     - 0.118 (0.19 ns)
     - 0.105 (0.08 ns)
   * - ``clk`` tree
     - 2,686
     - 2,684 / 2,683
     - 2 / 3
     - 0.121 (0.12 ns)
     - 0.102 (0.05 ns)
   * - ``rx_clk`` reset tree, ``rst_n``, ``spi_cs_n``, ``test_mode``, ``rx_clk``, ``spi_sclk``, ``tx_clk``
     - 195
     - all
     - 0 / 0
     - bound at most 0.182
     - bound at most 0.144
   * - all
     - 6,138
     - 5,994 / 6,038
     - 144 / 100
     - 0.210
     - 0.197

No net is over the target at either corner, no simulated peak lies above its bound, and no driver passes on
more than 0.0002 of the supply. On the layout of 1.0 the worst peaks were 0.209 (slow) and 0.202 (fast), and
the router's estimate flagged the same 30 nets as in the glitch analysis's record, worst ``_000975_`` at 0.83.

Slack against run K
-------------------

Every figure of the sign-off report equals run K's except the bench's time (37.8 s against 38.5 s). Setup and
hold slack in ns, the same in both runs:

======== ================ ================ ================
mode     slow             typical          fast
======== ================ ================ ================
func     +0.807 / +0.391  +3.041 / +0.230  +4.039 / +0.117
bist     +0.807 / +0.391  +3.041 / +0.230  +4.039 / +0.117
shift    +8.646 / +0.391  +10.875 / +0.230 +11.963 / +0.117
capture  +8.646 / +0.391  +10.874 / +0.222 +11.963 / +0.116
======== ================ ================ ================

The frozen check against the final DEF of release 1.1 read the same as in run K: 5 cells added, none removed,
resized or moved, 12 nets rerouted. Static drop 2.215 mV (0.21%) at the virus current, the worst clock cell
4.0 mV, utilization 56.22%, power 60.10 mW, no DRC marker, LVS clean. Coverage 99.03% of lines and 98.38% of
branches, mutants 27 of 30 and 19 of 20, as in run K.

Stuck-at test
-------------

The generator of commit ``41fcb3c`` took the SAT results in fault order, and this is the first whole ``make
signoff`` with it. It wrote 5,004 patterns, as it did twice on the working build, against 5,001 in run K. The
fault classes are those of run K: 261,885 collapsed faults detected by the patterns and 47,901 by the chain
flush, 1,641 redundant, 23,746 untestable behind the test logic, 78 aborted. Test coverage is 98.84% collapsed
and 97.91% full, fault coverage 91.43%. The replay of every pattern on the final netlist passed with 51,516,214
strobes, and the planted fault failed its pattern.

Streams and hand-off
--------------------

``build/eisack_eco2/xor.txt`` compares the streams of 1.1 and 1.2, as in run K: 15 layers differ, all in the
two patches of the capture ECO. The stream of 1.3 is the stream of 1.2. Its checksum equals run K's, and an
XOR of run K's and run L's files by layer found no difference.

``build/eisack_eco2/handoff`` holds the package of 1.2 with ``eisack_glitch.txt`` added: ``eisack.gds``,
``eisack.lef``, ``eisack.v``, the Liberty and SPEF of the three corners, the SDC of ``func``, ``bist``,
``shift`` and ``capture``, the pad order, the scan chains, vectors and patterns, the stuck-at report, the BIST
sequence, the IR and timing reports, the drop maps and the glitch report.

.. code-block:: text

   187581fdf4ecf2afb12bc7786903e1b5712aabda4f5f29b89a20616bbf29401e  eisack.gds

Four-state bench
----------------

Every run passed in the four-state simulator and ended on the same cycle as in sign-off's Verilator bench:
``capture`` at 131,615 cycles and ``jitter`` at 112,743. The earlier difference in ``capture`` was a race in
the bench. A block of its own took the own line's frame start on the rising ``clk`` edge, while the line's
process built the frame's first word on the same edge. Verilator ran the block first and the four-state
simulator ran it last. There the block found the line already past its first word and kept the cycle of the
edge before, so ``wait_rx_position`` counted from one cycle earlier (14,598 against 14,599 at the second
frame), every channel write of the ``capture`` run came one cycle earlier, and the search placed the enable
one word earlier (8292 against 8293). The first bench variable to differ was the frame start at 167.193 ns,
the edge of the line's first word. The frame
start is now taken where the word is built (``tb/README.rst``). The record comparison still fails on a bad
input: with one captured word flipped in a copy of the bench, both simulators printed ``BENCH FAIL capture:
channel 2 record differs from the model``.

Continuous integration
----------------------

``.ci/run`` from a fresh clone with an empty ``HOME`` passed 20 of 20 steps on ``d2d5b2f`` (the glitch analysis,
before the bench fix) in 20 minutes, on the release commit ``9327dad`` in 17 and on ``9170024`` (the records of
run L) in 14.

Not run
-------

- No ECO 3 was made, so ``signoff/eisack_eco3.limits.toml`` is unused and no ``eisack_eco3`` configuration
  exists.
- The bench's seconds in ``tb/README.rst`` were not measured again after the frame start moved.
- A glitch simulation that does not converge was not provoked.
