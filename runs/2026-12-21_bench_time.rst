Bench time
==========

The sign-off command advises that the bench runs take at most 40 s together. Run F's bench check read 44.5 s,
and an earlier check of the same runs 39.7 s. Design review R11 was listed as a miss.

Cause
-----

The bench check adds up the processor time of the nine runs, four at a time, and leaves compilation out. On
a quiet machine (load 0.3) run F's runs took 37.6 s, so its 44.5 s came from the load of the other sign-off
checks beside it. One run varied from 3.4 to 6.6 s with the load alone.

A profile of the ``pointers`` run put about 90% of the time in the evaluation of the design and 4% in the
bench's line model, at about 25,000 cycles a second, or 0.6 s a frame. The simulator's rate therefore cannot
be changed from the bench, and only cycles can be cut. Each run is bounded by line time: alignment, LOF, LOP
(eight frames), the capture record and the throughput window are counted in frames of 14,580 cycles. No run
was over its cycle budget, but several waits ran to a frame position later than the next check needed, and
each such wait costs a frame.

Fix
---

Commits ``b6a0df6`` and ``063a103`` change the bench alone, and keep every check, assertion and run:

- ``pointers`` follows the model's LOP entry and exit instead of three fixed frame waits.
- ``jitter`` requests its two increments right after the peak clear instead of at the next frame start.
- ``capture`` enables its channel at row 6 of the frame after alignment, by which every container has
  started, instead of a whole frame later.
- ``bist_traffic`` keeps ``clk`` at its full rate only up to a timed access's request edge, and starts BIST at
  the first frame start in reach.
- The model's self check, which does not depend on the chip, runs in the ``spi`` run alone.

The shorter ``bist_traffic`` run started BIST before the high-order pattern engine had sent anything, so
mutant 14 (bit 2 of the engine's path mask stuck at 1) survived the mutants check, which run F had caught.
The model now counts the entries that each engine sends, and the run starts BIST after the first one. That
adds three frames to the run and catches the mutant.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cycles, run F
     - cycles, now
   * - ``virus``
     - 94,694
     - 94,694
   * - ``bist``
     - 40,808
     - 40,808
   * - ``align``
     - 144,325
     - 144,325
   * - ``pointers``
     - 158,178
     - 142,512
   * - ``jitter``
     - 127,322
     - 112,742
   * - ``capture``
     - 146,248
     - 131,615
   * - ``spi``
     - 16,114
     - 16,114
   * - ``resets``
     - 102,194
     - 102,194
   * - ``bist_traffic``
     - 106,033
     - 135,193
   * - total
     - 935,916
     - 920,197

The partial run of the bench, coverage and mutants checks on commit ``063a103``, at a load of about 9 on 15
cores:

::

  PASS  bench        14 of 14 items passed, 53 s
  PASS  coverage     3 of 3 items passed, 65 s
  PASS  mutants      2 of 2 items passed, 379 s
  rtl_simulation_s 38.3, lines 99.03%, branches 98.38%, mutants 90% (27 of 30), control 95% (19 of 20)

Before the mutant fix, six repeats of the old and the new nine runs at a load of 15 to 23 gave 38.6 to 43.5 s
(old) and 33.6 to 41.8 s (new). The bench stays under 40 s on a quiet or moderately loaded machine and can
still pass it under heavy load. The cycles are the budget, and R11 stays listed with this cause.

Not run: gate simulation of the changed runs (only ``bist`` runs on netlists). Fewer arbiter decisions are
compared in ``pointers`` (148 instead of 162), since it ends sooner.
