Release 1.0
===========

Release 1.0 adds to the signed-off design of run F the ECO stage, hold repair in every mode, the placed reset
trees, the hand-off package as a build product, and a shorter bench.

Run G
-----

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit ``2802205``, placed beside the
specification's locked limits as the checkout of CI is, so that the lock check applied. It took 115 minutes
on 15 cores, with CI running beside it for the first 13. The flow's final DEF equals, line for line, that of
the working build whose layout the partial runs below had checked.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        63 of 63 items passed, 301 s
  PASS  gatesim      18 of 18 items passed, 1094 s
  PASS  mutants      2 of 2 items passed, 1163 s
  PASS  lvs          26 of 26 items passed, 2853 s
  PASS  drc          3 of 3 items passed, 5834 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS eisack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed in the same make call:

::

  PASS worst clock tree cell clkbuf_leaf_3__000786_ at 4.0 mV
  RESET X PASS: irq, tx_clk, spi_miso and tx_data known in all 15000 cycles after reset
  Floorplan rules: all met                       (placed, utilization 55.0%)
  Floorplan rules: all met                       (routed, utilization 56.2%)
  BIST REPLAY PASS: 7 frames, 6 reads as expected
  BIST REPLAY FAIL frame 4, BIST_STATUS (0801): read 0b2c2002 ...   (the stuck-bit case, as required)
  SCAN SHIFT PASS: every strobe of 1337 cycles matches on 16 chains

The make call then stopped in its last step, the timing summary of the hand-off package:

::

  FAIL func slow_1p08V_125C: the worst recovery path has slack 4.6208, the worst endpoint 4.302184

Sign-off counts the ``rst_n`` paths into the SPI flops' resets, which a maximum delay bounds, as recovery
endpoints, but their path report names no check at the endpoint, so the script took them for setup paths. It
was seen only now because these paths became the worst recovery paths once the reset tree had raised the
others. Commit ``eeaf6e1`` reads them by the library's recovery time in the path. With that script the IR and
timing reports and the drop maps were written from run G's sign-off folder, without running anything again.
Commit ``2c95c34``, which holds that script and the record of run G, is release 1.0.

Run H
-----

``make signoff SIGNOFF_FLAGS=--record`` ran again from a fresh clone of commit ``2c95c34``, beside the locked
limits. It took 105 minutes. The flow's final DEF equals that of run G line for line, every figure of the
sign-off report is the same but the bench time (38.9 s against 41.0 s), and this time the make call ended with the whole hand-off package.

::

  PASS  lock         2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS eisack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS worst clock tree cell clkbuf_leaf_3__000786_ at 4.0 mV
  BIST REPLAY PASS: 7 frames, 6 reads as expected
  SCAN SHIFT PASS: every strobe of 1337 cycles matches on 16 chains
  9 modes and corners read, summary in build/eisack/handoff/eisack_timing.txt, 108 paths in ...
  sha256 d97a152dd7a178fd802df2bb9914a76c97e02e4107e3f488c279c01281b99e08  eisack.gds

``runs/signoff.csv`` is run H's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run F
     - run G
   * - worst setup slack, every mode and corner
     - +0.794 ns
     - +0.802 ns
   * - worst hold slack, every mode and corner
     - +0.022 ns (shift, fast)
     - +0.116 ns (func and shift, fast)
   * - worst recovery and removal slack
     - +1.289 and +0.367 ns
     - +4.302 and +0.646 ns
   * - power under the virus, slow corner
     - 60.0 mW
     - 60.1 mW (24.8 pads, 8.6 clock)
   * - static drop, VDD and VSS, at the virus current
     - 2.12 and 1.83 mV
     - 2.22 and 1.88 mV
   * - worst clock cell drop
     - 3.9 mV
     - 4.0 mV
   * - utilization, routed
     - 56.1%
     - 56.2%
   * - placed cells
     - 63,184
     - 63,383
   * - bench time in the sign-off run
     - 44.5 s
     - 41.0 s
   * - coverage, lines and branches
     - 99.0%, 98.4%
     - 99.0%, 98.4%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - gate simulation, netlists
     - 18 of 18
     - 18 of 18

Hand-off package
----------------

``build/eisack/handoff`` of run H holds ``eisack.gds``, ``eisack.lef``, ``eisack.v``, the Liberty and SPEF of
the slow, typical and fast corners, the SDC of ``func``, ``bist`` and ``shift``, ``eisack_pad_order.csv``,
``eisack_scan_chains.txt``, ``eisack_scan_vectors.txt``, ``eisack_bist_sequence.txt``, ``eisack_ir.txt``, ``eisack_ir_split.txt``, the two drop maps,
``eisack_timing.txt`` and ``eisack_timing_paths.txt``.

The GDS of run H has the checksum above. Run G's differs (sha256 ``65a36e1e...d474``). The two streams were
not compared shape by shape.

Partial runs before run G
-------------------------

The flow of commit ``3f13b95`` was run from synthesis in the working build, and that layout was checked in
parts by ``signoff run --only``, each in a folder of its own: slack and electrical (setup +0.8023 ns, hold
+0.1165 ns), and the size, placement, structure, grid, antenna, macros, parasitics, clocks, power, IR,
routing, LVS and DRC groups, which all passed (DRC in 109 minutes). The goals group failed there only
because the bench had not run, so the throughput figures were missing. The bench, coverage and mutants
checks ran on commit ``063a103`` (``2026-12-21_bench_time.rst``).

Not run or open
---------------

- The repository keeps no tags, so release 1.0 is named by its commit in the README.
- The bench took 41.0 s in run G, beside the other checks, against the 40 s that sign-off advises.
- The coupling warnings of ``2026-12-21_eco_hold_reset.rst`` were not analysed.
- The stricter antenna deck that credits no diode was not run on this GDS.
