Release 1.0
===========

Release 1.0 adds to the signed-off design of run F the ECO stage, hold repair in every mode, the placed reset
trees, the hand-off package as a build product, and a shorter bench. Its layout was checked by partial
sign-off runs before the release run.

Partial runs on the release layout
----------------------------------

The flow of commit ``3f13b95`` was run from synthesis in the working build. That layout was then checked in
parts, each by ``signoff run --only`` in a folder of its own:

::

  PASS  slack        63 of 63 items passed, 145 s
  PASS  electrical   28 of 28 items passed
  figures: period_ns=8.5734 setup_slack_ns=0.8023 hold_slack_ns=0.1165

  PASS  size, placement, structure, grid, antenna, macros, parasitics, clocks, power, ir, routing

The bench, coverage and mutants checks ran on commit ``063a103`` (``2026-12-21_bench_time.rst``).
