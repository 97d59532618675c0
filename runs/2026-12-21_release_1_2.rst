Release 1.2
===========

Release 1.2 is commit ``1a2b3e8``: release 1.1 with the scan capture mode, the capture ECO on the routed
database of 1.1 (``2026-12-21_capture_eco.rst``), the stuck-at pattern generator with its replay, and the bench
fix that lets every run pass in the four-state simulator. Run K is ``make signoff SIGNOFF_FLAGS=--record`` from
a fresh clone of that commit beside the specification's locked limits, with an empty build folder. It started
at 21:57 and ended after 158 minutes with exit 0: 7 for the flow to the chip's routed database, about one for
each ECO, 7 for the GDS, 100 for the sign-off run (most of it in one rule deck), 8 for the pattern generation,
15 for the replay, and the rest for the own checks and the stream of 1.1 for the XOR.

Verdict
-------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 613 s
   PASS  slack        84 of 84 items passed, 288 s
   PASS  drc          3 of 3 items passed, 5992 s
   PASS  goals        18 of 18 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eisack_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check in the same make call passed: the clock-cell drop (4.0 mV, also against run H's 4.2 mV
margin), reset from X on the RTL and the synthesized netlist, the floorplan rules on the placed and the routed
chip, the BIST replay and its failing case, the scan shift replay on the final netlist, the pad order, the
noise check (no net flagged) and its failing case on 1.0's layout (25 nets flagged, up to 0.74 of the supply), the stuck-at
patterns, their replay and its failing case, the flush sample and its failing case, the bench in four states,
and the XOR of the streams of 1.1 and 1.2.

Capture timing
--------------

Capture slack by corner on the layout of 1.1 (the partial run of ``2026-12-21_capture_eco.rst``) and in run K:

========== ============ ============ ============ ============
corner     setup 1.1    setup 1.2    hold 1.1     hold 1.2
========== ============ ============ ============ ============
slow       +8.646       +8.646       +0.331       +0.391
typical    +10.874      +10.874      +0.174       +0.222
fast       +11.963      +11.963      +0.089       +0.116
========== ============ ============ ============ ============

Recovery and removal through the reset bypass have +11.76 and +5.06 ns or more at every corner (the router's
timer, ``capture_paths_after.tsv``).

The other modes against run J
-----------------------------

Every figure equals run J's to the picosecond. The goals of ``signoff/eisack_eco2.toml`` held them within
10 ps of slack, 0.2 mV and 0.2 points.

==================================== ========== ==========
figure                               run J      run K
==================================== ========== ==========
setup, func and bist, slow           +0.807     +0.807
setup, shift, slow                   +8.646     +8.646
hold, func and bist, fast            +0.117     +0.117
hold, shift, fast                    +0.117     +0.117
hold, func and bist, slow            +0.391     +0.391
static drop VDD, VSS (mV)            2.22, 1.88 2.22, 1.88
power under the virus (mW)           60.10      60.10
utilization                          56.22%     56.22%
bench time (s)                       42.7       38.5
==================================== ========== ==========

The frozen check against ECO 1's DEF found no change to the ports, logic, clock trees, placement, pins, pin
order or outline, with 5 cells added, none removed, resized or moved, and 12 nets routed again. The RTL check
left 217 of 32,838 compare points to random cycles, as in run J.

Stuck-at test
-------------

``make scan_test`` generated the patterns on the final netlist of 1.2 in 462 s on four threads. The fault list
has a stuck-at-0 and a stuck-at-1 fault on every pin of every cell, pads by their function and the SRAM pins
as the boundary of a black box, 468,784 faults in all and 338,819 once collapsed by equivalence.

================================================= =========== =========
class                                             collapsed   full
================================================= =========== =========
detected by the capture patterns                  261,885     373,590
detected by the chain flush                       47,901      56,817
proved redundant                                  1,641       2,346
untestable behind the memories                    3,568       9,122
untestable behind the test logic                  23,746      26,827
aborted (SAT limit of 20,000 conflicts)           78          82
all faults                                        338,819     468,784
================================================= =========== =========

Test coverage is the detected faults, by patterns and by the flush, over all faults less the redundant ones and
those behind the test logic: 309,786 of 313,432, or 98.84% (97.91% of the full list), against the
specification's 95%. Fault coverage is 91.43%. The patterns alone cover 98.63% of the faults that are left once
the flush class is taken out.

What keeps the figures lower:

- Test logic, 23,746: the protocol holds ``test_mode`` and ``rst_n`` high and ``scan_en`` low in capture, so a
  reset pin stuck at 1, a scan enable stuck at 0 and faults on the held trees cannot be set. These leave the
  denominator.
- Memories, 3,568: faults seen only at an SRAM input or set only from an SRAM output, which the test treats as
  unknown. They stay in the denominator.
- Redundant, 1,641: proved by SAT, with every input free, that no pattern tells them apart.
- Aborted, 78: the SAT search stopped at its limit. They stay in the denominator.
- The chain flush class (21,106 on scan paths, 26,794 on the clocks of the flops, one on a reset) is credited
  from the structure. ``make flush_sample`` planted 48 of them, spread over the class, one at a time in a copy
  of the netlist, and the flush failed on every one. ``flush_sample_fails`` holds ``scan_en`` at 1, which the
  flush cannot see, and fails as it must.

Random patterns kept 2,669, the SAT search added 6,025 and every SAT test was confirmed by the fault simulator,
and reverse-order compaction left 5,001 patterns with no detected fault lost.

The replay applied all 5,001 patterns through the pins of the final netlist in the four-state simulator, from
unknown state, in 14.5 minutes with four threads, and compared 51,485,329 strobes without a mismatch:

.. code-block:: text

   PATTERN REPLAY PASS patterns=5001 strobes=51485329

Its failing case ties input A1 of ``_082890_`` (an ``o21ai_1`` 75 levels deep in channel 1's NCO) to 1 in a copy
of the netlist. The fault list names pattern 250 as its first detection, and that pattern alone fails on the
one flop that observes it:

.. code-block:: text

   first detected by pattern 250
   FAIL pattern 250 unload tx_data[13] cycle 240 (tester cycle 902): expected 1, seen 0

Stream XOR
----------

``make eco2_xor`` compared the stream of 1.1, rebuilt in run K with the checksum of run J
(``f6d3333442e35752158b1eb2772abafbbd87bcf0dd308a0bf315252fc3917e7f``), with that of 1.2. 15 of 58 layers differ,
all within two patches around the five new cells and their wires (x 468 to 1307 um, y 1603 to 1977 um):

.. code-block:: text

      layer  polygons       area um2  texts  bounding box of differences um
        1/0        19      16.654000      0  480.160 1607.100 1287.640 1651.260
        5/0        15      16.469900      0  480.160 1606.920 1287.640 1651.440
        6/0        60       1.536000      0  480.750 1607.170 1287.460 1651.190
        8/0        33      12.180225      0  468.815 1606.720 1287.520 1976.205
       8/25         0       0.000000     52  480.245 1606.450 1287.375 1651.910
       10/0        30      15.263900      0  468.855 1607.615 1306.185 1650.325
      10/22        42     100.921750      0  468.045 1603.585 1293.120 1656.190
       30/0        16      25.379600      0  470.065 1607.655 1306.225 1649.440
      30/22        25      58.731000      0  470.010 1607.025 1304.240 1652.655
       50/0         2       1.964000      0  497.180 1607.615 504.100 1615.465
   XOR: 15 layers differ

Five of the 15 rows are left out above (8/2, 19/0, 29/0, 49/0 and 50/22, each under 5 um2).

Hand-off package
----------------

``build/eisack_eco2/handoff`` holds the views of 1.2 (``doc/integration.rst``, Hand-off package). The GDS is
``eisack.gds``, sha256 ``187581fdf4ecf2afb12bc7786903e1b5712aabda4f5f29b89a20616bbf29401e``, the same bytes as
the stream of the working build. Besides the views it holds ``eisack_capture.sdc``, the tester file
``eisack_scan_patterns.txt`` (107 MB, 5,001 patterns) and ``eisack_stuck_at_report.txt``, the scan chain and
flush files, the BIST sequence, the pad order, and the IR and timing reports with the drop maps of run K.

Continuous integration
----------------------

``.ci/run`` from a fresh clone with an empty ``HOME`` passed 20 of 20 steps on ``1a2b3e8`` in 18 minutes, while
run K was building, and 20 of 20 on ``f5b9f63`` (the records of run K and the generator's order) in 15 minutes.

Not run
-------

- The whole ``make signoff`` was not repeated on the commits after ``1a2b3e8``, which change documents and the
  pattern generator's order of results (below).
- The pattern generator of ``1a2b3e8`` took the SAT results in the order that its four workers finished, so two
  runs on the same netlist gave 5,012 and 5,018 patterns with the same classes. Commit ``41fcb3c`` takes them in
  fault order, and two runs then gave the same tester file (5,004 patterns), whose replay on the final netlist
  of the working build passed on all of them (51,516,214 strobes). Run K used
  the generator of ``1a2b3e8``.
- The capture mode is timed with the tester budgets of shift.
