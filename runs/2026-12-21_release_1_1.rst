Release 1.1
===========

Release 1.1 is release 1.0 with the noise ECO on its routed database (``2026-12-21_noise_eco.rst``). Its
``make signoff`` builds the chip of 1.0 from a clean checkout, applies the ECO, runs the sign-off of
``signoff/eisack_eco1.toml`` and the project's own checks on the ECO's layout, the noise check and its failing
case, and builds the hand-off package from the ECO's database.

Run I
-----

``make signoff`` ran in the working build on the content of commit ``4eb2420``, with the chip's layout and
the ECO already built. It took 134 minutes, most of them in the rule deck, which shared the machine with
CI for 14 minutes and with run J for its last hour. Sign-off passed every group but one:

::

  PASS  frozen       8 of 8 items passed, 780 s
  PASS  gatesim      18 of 18 items passed, 1140 s
  PASS  ir           2 of 2 items passed, 1471 s
  PASS  rtl          7 of 7 items passed, 2058 s
  PASS  lvs          26 of 26 items passed, 2830 s
  PASS  drc          3 of 3 items passed, 6771 s
  PASS  goals        18 of 18 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for eisack_eco1: run once with --record, and commit it
  SIGNOFF FAIL eisack_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record check needs a run with ``--record`` once for a new configuration, which run J is. Every own check
passed: the clock-cell drop (4.0 mV), reset from X on the RTL and the netlist, the floorplan rules on the
placed and the routed chip, the BIST replay and its stuck-bit case, the scan shift replay of the ECO's final
netlist, and the noise check (no net flagged) with its failing case on 1.0's layout (25 nets flagged).

Run I showed that the rule that copies the scan chain table and vectors into the hand-off package followed
the chip's own folder, so the ECO's package lacked them. Commit ``c0bdecc`` fixes the rule. The files traced
from the ECO's final netlist equal those of 1.0, since no scan flop changed.

Run J
-----

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit ``8899b02``, placed beside the
specification's locked limits, so that the lock check applied to both configurations' limits. It took 133
minutes on 15 cores, of which the flow to the chip's GDS, the ECO and its GDS took 15, and the rule deck most
of the rest; its first hour shared the machine with run I. Commit ``8899b02`` differs from run I's only in
the ECO's messages and comments, and the ECO's final DEF equals run I's line for line.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       8 of 8 items passed, 774 s
  PASS  slack        63 of 63 items passed, 349 s
  PASS  gatesim      18 of 18 items passed, 1062 s
  PASS  mutants      2 of 2 items passed, 1065 s
  PASS  ir           2 of 2 items passed, 1462 s
  PASS  lvs          26 of 26 items passed, 2865 s
  PASS  drc          3 of 3 items passed, 6077 s
  PASS  goals        18 of 18 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS eisack_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed in the same make call:

::

  PASS worst clock tree cell clkbuf_leaf_3__000786_ at 4.0 mV      (limit 12.96 mV, and 4.2 mV from run H)
  RESET X PASS: irq, tx_clk, spi_miso and tx_data known in all 15000 cycles after reset
  Floorplan rules: all met                       (placed, and routed with the ECO)
  BIST REPLAY PASS: 7 frames, 6 reads as expected
  BIST REPLAY FAIL frame 4, BIST_STATUS (0801): read 0b2c2002 ...   (the stuck-bit case, as required)
  SCAN SHIFT PASS: every strobe of 1337 cycles matches on 16 chains
  NOISE PASS: the estimate flags no net ahead of a set or reset pin
  NOISE FAIL 25 net(s) flagged, worst net7887 at 0.74 of the supply  (release 1.0's layout, as required)
  XOR: 19 layers differ

``runs/signoff.csv`` now holds the rows of both configurations: those of ``eisack`` from run H and those of
``eisack_eco1`` from run J.

Flagged nets
~~~~~~~~~~~~

The router's estimate on the final wires, by group, with the board drivers of ``eco/board.sdc`` and, in
brackets, with the constraints of 1.0 alone:

.. list-table::
   :header-rows: 1

   * - group
     - 1.0, nets
     - 1.0, worst
     - 1.1, nets
     - 1.1, worst
   * - ``test_mode`` pad and buffers
     - 6 (8)
     - 0.74 (0.83)
     - 0 (2)
     - \- (0.73)
   * - ``spi_cs_n`` pad
     - 0 (2)
     - \- (0.79)
     - 0 (2)
     - \- (0.72)
   * - ``rst_n`` pad, board side
     - 0 (1)
     - \- (0.70)
     - 0 (1)
     - \- (0.70)
   * - ``clk`` reset tree
     - 19 (19)
     - 0.66 (0.66)
     - 0 (0)
     - \-
   * - ``rx_clk`` reset tree, synchronizer outputs
     - 0
     - \-
     - 0
     - \-
   * - all
     - 25 (30)
     - 0.74 (0.83)
     - 0 (5)
     - \- (0.73)

The estimate does not look at the ``scan_en`` nets. The figures with the constraints of 1.0 alone come from
the noise check's list on the same databases in the working build (``tools/noise_estimate.tcl`` without
``NOISE_SDC``).

Slack
~~~~~

Sign-off, in ns, run H of release 1.0 against run J. The typical corner moved by 2 ps at most.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, H
     - setup, J
     - hold, H
     - hold, J
   * - func and bist, slow
     - +0.802
     - +0.807
     - +0.391
     - +0.391
   * - func and bist, fast
     - +4.039
     - +4.039
     - +0.116
     - +0.117
   * - shift, slow
     - +8.645
     - +8.646
     - +0.390
     - +0.391
   * - shift, fast
     - +11.962
     - +11.963
     - +0.116
     - +0.117

Recovery is +4.302 ns and removal +0.552 ns at the fast corner, as in run H. The static drop is 2.22 mV on VDD
and 1.88 mV on VSS, power 60.1 mW, utilization 56.22% (56.17% in run H). The bench took 42.7 s
(``rtl_simulation_s``), and the RTL check left 217 of 32,838 compare points to random simulation.

Frozen check
~~~~~~~~~~~~

Against the chip's final DEF: ports, logic, clock trees, placement (with the three trunk buffers excepted),
pins, pin order and outline unchanged. 0 cells added, 0 removed, 211 resized, 3 moved, 531 nets routed again.

Hand-off package
~~~~~~~~~~~~~~~~

The package in ``build/eisack_eco1/handoff`` of run J lacked the scan chain table and vectors, because the
rule that copies them followed the chip's folder, as run I had shown. Commit ``c0bdecc`` fixes the rule.
On run J's build, with that commit checked out, ``make scan_shift`` for the ECO's final netlist replayed the
flush test again (``SCAN SHIFT PASS``) and copied the two files. They equal those of 1.0. The package then
held all 22 files:

::

  f6d3333442e35752158b1eb2772abafbbd87bcf0dd308a0bf315252fc3917e7f  eisack.gds
  eisack.lef  eisack.v  eisack_slow.lib  eisack_typ.lib  eisack_fast.lib  eisack_slow.spef  eisack_typ.spef
  eisack_fast.spef  eisack_func.sdc  eisack_bist.sdc  eisack_shift.sdc  eisack_pad_order.csv
  eisack_scan_chains.txt  eisack_scan_vectors.txt  eisack_bist_sequence.txt  eisack_ir.txt  eisack_ir_split.txt
  eisack_vdd_drop.png  eisack_vss_drop.png  eisack_timing.txt  eisack_timing_paths.txt

The GDS stream now repeats: ``make gds`` for the ECO's layout in the working build, from a DEF equal to run
J's, wrote a stream with the same checksum. The GDS of run H carries dates and cannot be reproduced byte for
byte. An XOR of a rebuilt stream of 1.0 against run H's was not made, since run H's stream is not kept.

XOR of 1.0 and 1.1
~~~~~~~~~~~~~~~~~~

``make eco_xor`` compared the chip's stream with the ECO's, built in the same run, layer by layer:

::

     layer  polygons       area um2  texts  bounding box of differences um
       1/0       726     896.186300      0  381.385 363.030 1877.960 2230.050
       8/0      1563    1715.629000      0  378.575 361.935 1882.705 2229.980
      10/0      2798    2800.841075      0  376.695 320.315 1884.585 2266.465
      30/0      3276    4787.812500      0  376.175 319.935 1891.345 2266.005
      50/0      2523    8682.802325      0  381.975 319.895 1891.785 2266.045
      67/0      1037    5663.174000      0  381.935 413.180 1891.825 2259.280
     50/22     36923  177164.108400      0  376.845 318.425 1923.910 2439.215
   XOR: 19 layers differ

Eighteen layers differ in shapes and one, the Metal1 labels (8/25), in 2,572 labels of the cells' pins. The
cells' layers (Activ, GatPoly, Cont, Metal1) differ where the 211 cells changed, the wiring layers along the
531 rerouted nets, and the fill layers (datatype 22) where the fill follows the new wires. The differences
lie in the core, whose corners are at (359.52, 362.88) and (1884.00, 2396.52) um, and in the channel between
the core and the pads, where the nets of the pads' first buffers run. TopMetal1, TopMetal2, the pads and the
seal ring are unchanged.

Not run
-------

- No whole sign-off run of the chip's own configuration was made in this release. Its layout is unchanged
  from 1.0, and ``make signoff_chip`` runs it.
- The noise target of 0.40 of the supply is not shown (``signoff/pending``), and the scan enables have no
  reading of the estimate.
- No XOR of 1.0's release stream against a rebuild was made, for want of run H's stream.
