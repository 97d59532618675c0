ECO stage, hold in every mode, and the reset trees
==================================================

Run F was signed off with thin hold margins and a reset that timing repair had built. Three causes lay in the
flow, and commit ``3f13b95`` changes all three. The layout of that commit was built from synthesis in the
working build and timed by ``signoff run --only slack,electrical`` (a partial run, 2 of 2 groups passed). The
whole sign-off run of the release confirms the figures (``2026-12-21_release.rst``).

Causes
------

- Every stage read the functional constraints alone. They switch off the checks on the scan flops' ``SCD``
  pins, so hold along the chains was never timed in the flow, and the BIST mode was never timed on its own.
  Shift hold at the fast corner was +22 ps in run F only because of where the flops fell.
- Detailed routing was the last stage that touched timing. Hold was repaired with 100 ps of margin at the
  global routes and ended at +29 ps into a capture SRAM's address after routing.
- The synchronized reset of ``clk`` had no designed tree. Synthesis buffered it without a placement, and
  setup repair strung 32 buffers in series onto one branch, which set run F's worst recovery path
  (+1.289 ns) to channel 0.

Fixes
-----

- Each stage reads ``func``, ``bist`` and ``shift`` as modes and times them in six scenes, every mode at the
  slow and the fast corner. Every repair works on all six at once, and each stage log holds a table of every
  scene's worst and total slack before and after each repair. ``repair_design -case_ports`` buffers
  ``scan_en`` and ``test_mode`` without lifting the case analysis of any mode.
- A new ``eco`` stage reads the routed database, extracts it, repairs setup and then hold in every scene to
  the flow's margins, legalizes the new and resized cells with every other cell locked, routes the touched
  nets again incrementally, fills, and writes the final database, DEF, netlist and SPEF.
- Detailed placement replaces the synthesis buffers of both synchronized resets with a placed tree
  (``flow/reset_tree.tcl``): groups of up to eight loads by place, a ``sg13g2_buf_4`` at each group's centre,
  ``sg13g2_buf_8`` above, a ``sg13g2_buf_16`` root, repairs kept off, and the nets above the leaves at twice
  the usual spacing.

Hold repair in every scene
--------------------------

Worst hold slack of the flow in ns, from the stage logs. The ``bist`` mode takes the functional constraints
whole, so its figures equal those of ``func`` in every table.

.. list-table::
   :header-rows: 1

   * - stage, after hold repair
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - clock tree
     - +0.122
     - +0.100
     - +0.252
     - +0.100
   * - global route
     - +0.274
     - +0.100
     - +0.274
     - +0.100
   * - routed, before the ECO
     - +0.233
     - +0.062
     - +0.233
     - +0.062
   * - after the ECO, extracted again
     - +0.399
     - +0.142
     - +0.399
     - +0.134

No hold repair made any scene's setup worse. At the clock tree the worst setup slack stayed at +0.657 ns
(func, slow) through hold repair, at the global routes at +0.957 ns, and in the ECO at +0.756 ns.

In the ECO, hold repair reported 9 endpoints with violations and changed these cells:

::

  [INFO RSZ-0132] Resized 48 instances.
  [INFO RSZ-0032] Inserted 748 hold buffers.
  ECO: 791 cells new or resized, 1498 nets routed again
  ECO detailed route: 0 violations left
  [INFO DPL-0009] Utilization: 56.4%

The stage takes about 35 s on eight threads, extraction included.

Sign-off timing, before and after
---------------------------------

Worst slack in ns from sign-off's own reports, run F against the partial run on the new layout.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery
     - removal
   * - func, slow
     - +0.795 / +0.802
     - +0.183 / +0.391
     - +1.289 / +4.302
     - +1.026 / +1.759
   * - func, typical
     - +3.645 / +3.714
     - +0.101 / +0.230
     - +4.002 / +5.956
     - +0.598 / +1.042
   * - func, fast
     - +5.286 / +5.335
     - +0.029 / +0.116
     - +5.531 / +6.851
     - +0.367 / +0.646
   * - shift, slow
     - +15.409 / +15.572
     - +0.183 / +0.390
     - +13.161 / +11.741
     - +4.541 / +5.215
   * - shift, fast
     - +15.101 / +15.132
     - +0.022 / +0.117
     - +14.183 / +13.594
     - +4.736 / +5.000

::

  figures: period_ns=8.5734 setup_slack_ns=0.8023 hold_slack_ns=0.1165

The flow's margin of 100 ps now reaches sign-off at the fast corner in every mode. The worst fast hold at
sign-off (+0.116 ns, func) lies 26 ps below the flow's figure for the same layout. On an earlier version of
the tree, with ``sg13g2_buf_16`` on the two levels below the root, sign-off read +0.090 ns into an SRAM's
``A_BIST_ADDR``, 45 ps below the flow, so the SRAM pins are where the flow reads hold most optimistically.
That version also lost 0.55 ns of setup on a host register path and was not kept.

Reset trees
-----------

Insertion delay of the ``clk`` reset from the synchronizer's bypass mux to its flops, at the slow corner in
the functional mode, from the timer of the flow on the extracted wires.

.. list-table::
   :header-rows: 1

   * - reset
     - layout
     - loads
     - buffers
     - insertion
     - spread
   * - ``clk``
     - run F
     - 10,028
     - 1,722
     - 0.862 to 5.955 ns
     - 5.093 ns
   * - ``clk``
     - new tree
     - 10,028
     - 1,435
     - 1.819 to 2.393 ns
     - 0.574 ns
   * - ``rx_clk``
     - run F
     - 155
     - 25
     - 0.474 to 1.653 ns
     - 1.179 ns
   * - ``rx_clk``
     - new tree
     - 155
     - 24
     - 1.183 to 1.350 ns
     - 0.167 ns

The ``clk`` tree has five levels (1,254 leaves, 157, 20, 3 and the root). Recovery slack rises from +1.289 to
+4.302 ns at the slow corner, and removal from +0.367 to +0.646 ns at the fast one. The spread of 0.57 ns
is left, since the tree is balanced by place and not by delay. It costs recovery slack only, of which 4.3 ns
remain.

Not resolved
------------

The router's own estimate of coupling warns in the clock tree, global route and ECO stages that switching
neighbours could pull some nets ahead of set or reset pins towards the opposite level. The last warning, in
the ECO, is:

::

  [WARNING RSZ-9971] Switching neighbours could flip 30 net(s) ahead of set or reset pins: _000975_ may move
  by 0.83 of the supply.

The net named is the ``test_mode`` input behind its pad. In the clock tree and global route stages the upper
nets of the ``clk`` reset tree are named, with up to 0.74 of the supply, despite their double spacing. Run F
showed no such warning. No sign-off check covers coupling noise, and it was not analysed further. Both
inputs are static in use (``test_mode`` is strapped, and the reset tree is quiet except at reset), but a
glitch on either would reset or bypass registers, so this stays listed.
