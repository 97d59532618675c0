Runs
====

``signoff.csv`` holds the main figures of the last whole sign-off run, written by the sign-off command in
``make signoff SIGNOFF_FLAGS=--record`` (run J for the noise ECO's configuration, runs K and L for the capture
ECO's, which wrote the same figures, run M for the decap ECO's, run N for the spare ECO's, run Q for the spare ECO's on the layout of release 1.6, run R on that of release 1.7, run S on that of release 1.8, run T for the ring ECO's, release 1.9, and run U for the ring ECO's on the layout of release 1.10). One row per run that decided something. Figures are from
the flow's own reports at the slow corner unless the record says sign-off. Area is standard cells, fill aside, with the SRAMs, over the core.

.. list-table::
   :header-rows: 1
   :widths: 14 9 14 8 8 8 8 8 8 15

   * - run
     - commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - ``caaa966``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 52,841 cells
     - ``2026-12-20_first_synthesis.rst``
   * - first layout
     - ``30766e7``
     - GDS
     - +0.42
     - 0.00
     - +0.07
     - 18 edges, all with free tracks
     - 0
     - 53.1%
     - ``2026-12-20_first_layout.rst``
   * - resized core
     - ``cd1e6ea``
     - GDS
     - +0.44
     - 0.00
     - +0.07
     - 21 edges, all with free tracks
     - 0
     - 56.4%
     - ``2026-12-20_first_layout.rst``
   * - sign-off run A
     - ``cd1e6ea``
     - sign-off, stopped in drc
     - met
     - 0.00
     - met
     - \-
     - see record
     - 56.4%
     - ``2026-12-20_first_signoff.rst``
   * - sign-off run B (slack, sdc, routing, crossings, clocks)
     - ``30143bf``
     - sign-off groups
     - met
     - 0.00
     - -1.51 in shift
     - \-
     - \-
     - 56.3%
     - ``2026-12-20_first_signoff.rst``
   * - pad-edge budgets, tester delay
     - ``be0975a``
     - GDS
     - +0.61
     - 0.00
     - +0.06
     - 25 edges, all with free tracks
     - 0
     - 56.3%
     - ``2026-12-20_first_layout.rst``
   * - sign-off run C
     - ``be0975a``
     - whole sign-off run
     - met
     - 0.00
     - met
     - \-
     - see record
     - 56.3%
     - ``2026-12-20_first_signoff.rst``
   * - sign-off run D, first ``make signoff`` from a clean checkout
     - ``c7de856``
     - whole sign-off run and own checks
     - +0.795
     - 0.00
     - +0.022
     - \-
     - 540,108 fill markers off grid
     - 56.1%
     - ``2026-12-20_clean_signoff.rst``
   * - bench rework (sign-off bench, coverage and mutants checks)
     - ``dbcb64a``
     - function checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-20_clean_signoff.rst``
   * - sign-off run E, ``make signoff`` from a clean checkout
     - ``84b2ae8``
     - whole sign-off run and own checks
     - +0.794
     - 0.00
     - +0.022
     - \-
     - 0
     - 56.1%
     - ``2026-12-20_clean_signoff.rst``
   * - coverage, gate simulation and mutants on the layout of run E
     - ``5963991``
     - three sign-off checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-20_clean_signoff.rst``
   * - sign-off run F, ``make signoff`` from a clean checkout, ``SIGNOFF PASS``
     - ``12fd290``
     - whole sign-off run and own checks
     - +0.794
     - 0.00
     - +0.022
     - \-
     - 0
     - 56.1%
     - ``2026-12-21_signoff_pass.rst``
   * - partial run, slack and electrical, on the layout of the ECO stage
     - ``3f13b95``
     - sign-off slack and electrical
     - +0.802
     - 0.00
     - +0.116
     - \-
     - \-
     - 56.4%
     - ``2026-12-21_eco_hold_reset.rst``
   * - partial run, layout checks, on the same layout
     - ``3f13b95``
     - sign-off layout, grid, power, IR, DRC and LVS groups
     - \-
     - \-
     - \-
     - \-
     - see record
     - 56.4%
     - ``2026-12-21_release.rst``
   * - partial run, bench and mutants
     - ``063a103``
     - sign-off bench, coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-21_release.rst``
   * - sign-off run G, ``make signoff`` of release commit ``2802205`` from a clean checkout, ``SIGNOFF PASS``
     - ``2802205``
     - whole sign-off run and own checks; the hand-off timing summary stopped
     - +0.802
     - 0.00
     - +0.116
     - 17 edges, all with free tracks
     - 0
     - 56.2%
     - ``2026-12-21_release.rst``
   * - sign-off run H, release 1.0, ``make signoff`` from a clean checkout, ``SIGNOFF PASS``
     - ``2c95c34``
     - whole sign-off run, own checks and hand-off package
     - +0.802
     - 0.00
     - +0.116
     - 17 edges, all with free tracks
     - 0
     - 56.2%
     - ``2026-12-21_release.rst``
   * - noise ECO trials: wider spacing, upper layers, resized buffers legalized
     - working build
     - ECO on the routed database
     - +0.756
     - 0.00
     - +0.134
     - \-
     - 0
     - \-
     - ``2026-12-21_noise_eco.rst``
   * - partial run on the noise ECO's layout (frozen, slack, electrical, placement, routing, antenna)
     - working build
     - sign-off groups
     - +0.807
     - 0.00
     - +0.117
     - \-
     - 0
     - 56.2%
     - ``2026-12-21_noise_eco.rst``
   * - sign-off run I, ``make signoff`` of the noise ECO in the working build
     - ``4eb2420``
     - whole sign-off run and own checks; record needs a first run with ``--record``
     - +0.807
     - 0.00
     - +0.117
     - \-
     - 0
     - 56.2%
     - ``2026-12-21_release_1_1.rst``
   * - sign-off run J, release 1.1, ``make signoff`` from a clean checkout
     - ``8899b02``
     - whole sign-off run, own checks, noise check and hand-off package, ``SIGNOFF PASS``
     - +0.807
     - 0.00
     - +0.117
     - 17 edges, all with free tracks
     - 0
     - 56.2%
     - ``2026-12-21_release_1_1.rst``
   * - capture mode on release 1.1's layout (slack, sdc, constrained, exceptions, crossings, clocks,
       electrical)
     - ``7b6c906``
     - sign-off groups
     - +0.807
     - 0.00
     - +0.089 in capture
     - \-
     - \-
     - 56.2%
     - ``2026-12-21_capture_eco.rst``
   * - capture ECO trials: a general hold repair (1,439 buffers), then one cell ahead of each short end
     - working build
     - ECO
     - +0.758
     - 0.00
     - +0.131 (router)
     - \-
     - 0
     - 56.2%
     - ``2026-12-21_capture_eco.rst``
   * - partial runs on the capture ECO's layout (slack, frozen, electrical, sdc, constrained, exceptions,
       crossings, clocks; lock, design, bench, coverage, mutants; gatesim)
     - ``deec6eb``
     - sign-off groups
     - +0.807
     - 0.00
     - +0.116
     - \-
     - \-
     - 56.2%
     - ``2026-12-21_capture_eco.rst``
   * - sign-off run K, release 1.2, ``make signoff`` from a clean checkout
     - ``1a2b3e8``
     - whole sign-off run, own checks, stuck-at test and hand-off package, ``SIGNOFF PASS``
     - +0.807
     - 0.00
     - +0.116
     - 17 edges, all with free tracks
     - 0
     - 56.2%
     - ``2026-12-21_release_1_2.rst``
   * - glitch analysis of the final layouts of 1.0 and 1.2, and the router's estimate on 1.0
     - ``304b1d3``
     - ``make glitch``, ``make glitch_compare``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-22_glitch_analysis.rst``
   * - sign-off run L, release 1.3, ``make signoff`` from a clean checkout
     - ``9327dad``
     - whole sign-off run, own checks, stuck-at test, glitch analysis and hand-off package, ``SIGNOFF PASS``
     - +0.807
     - 0.00
     - +0.116
     - 17 edges, all with free tracks
     - 0
     - 56.2%
     - ``2026-12-22_release_1_3.rst``
   * - placement trial of the decap ECO, decaps as fill and decaps ahead of a reroute
     - ``7abaea5``
     - sign-off size, placement, power and routing groups (fill); routing, LVS and DRC groups (rerouted)
     - \-
     - \-
     - \-
     - \-
     - 0
     - 56.2%
     - ``2026-12-22_decap_eco.rst``
   * - sign-off run M, release 1.4, ``make signoff`` from a clean checkout
     - ``7abaea5``
     - whole sign-off run of the decap ECO, own checks, stuck-at test, glitch and droop analyses and hand-off
       package, ``SIGNOFF PASS``
     - +0.807
     - 0.00
     - +0.116
     - 17 edges, all with free tracks
     - 0
     - 56.2%
     - ``2026-12-22_decap_eco.rst``
   * - spare clock trial, scratch copy with tied clock pins
     - working copy ahead of ``92820d7``
     - sign-off timing group alone: ``constrained`` passed, ``parasitics`` failed on the tie nets' names
     - +0.807
     - 0.00
     - +0.116
     - \-
     - \-
     - 56.5%
     - ``2026-12-22_spare_eco.rst``
   * - sign-off run N, release 1.5, ``make signoff`` from a clean checkout
     - ``c8ca1ce``
     - whole sign-off run of the spare ECO, ``SIGNOFF PASS``; own checks with the spare check failing on its
       reach rules and the routed floorplan rules failing on the spare flops (fixed in ``64f3a92``)
     - +0.807
     - 0.00
     - +0.116
     - \-
     - 0
     - 56.5%
     - ``2026-12-22_spare_eco.rst``
   * - trial run O, working copy with the transmit mend alone
     - ``4435a41``
     - the chain to the spare ECO's routed database after the noise ECO and spare plan mends; sign-off's
       slack and electrical groups passed
     - +0.685
     - 0.00
     - +0.110
     - \-
     - \-
     - \-
     - ``2026-12-23_release_1_6.rst``
   * - sign-off run P, release 1.6, ``make signoff`` from a clean checkout
     - ``059512b``
     - whole sign-off run of the spare ECO on the new layout, ``SIGNOFF FAIL`` on the utilization goal alone;
       own checks with the spare check, the pattern replay's failing case, the hand-off timing report and the
       slow-corner glitch simulation failing (the last three mended after the run)
     - +0.313
     - 0.00
     - +0.114
     - \-
     - 0
     - 56.9%
     - ``2026-12-23_release_1_6.rst``
   * - sign-off run Q, release 1.6, ``make signoff`` from a clean checkout
     - ``3f4ca2b``
     - whole sign-off run of the spare ECO with hold repair to the margin alone and 14 spare clusters,
       ``SIGNOFF PASS``; every own check passing with its failing case but the spare check
     - +0.280
     - 0.00
     - +0.092
     - \-
     - 0
     - 56.5%
     - ``2026-12-23_release_1_6.rst``
   * - trial, working copy with the mend of release 1.7 alone
     - ``d513437``
     - the chain to the spare ECO's routed database with 19 spare clusters; sign-off's slack and electrical
       groups passed
     - +0.671
     - 0.00
     - +0.081
     - \-
     - \-
     - \-
     - ``2026-12-24_release_1_7.rst``
   * - sign-off run R, release 1.7, ``make signoff`` from a clean checkout
     - ``c15c923``
     - whole sign-off run of the spare ECO, ``SIGNOFF PASS``; every own check passing with its failing case but
       the spare check and the noise check
     - +0.671
     - 0.00
     - +0.081
     - \-
     - 0
     - 56.5%
     - ``2026-12-24_release_1_7.rst``
   * - sign-off run S, release 1.8, ``make signoff`` from a clean checkout
     - ``beffe62``
     - whole sign-off run of the spare ECO, ``SIGNOFF PASS``; every own check passing with its failing case but
       the spare check
     - +0.387
     - 0.00
     - +0.089
     - \-
     - 0
     - 56.5%
     - ``2026-12-24_release_1_8.rst``
   * - sign-off run T, release 1.9, ``make signoff`` from a clean checkout
     - ``21af6d3``
     - whole sign-off run of the ring ECO, ``SIGNOFF PASS``; every own check passing with its failing case but
       the spare check, the TopMetal2 wide-space check included
     - +0.387
     - 0.00
     - +0.089
     - \-
     - 0
     - 56.5%
     - ``2026-12-25_release_1_9.rst``
   * - sign-off run U, release 1.10, ``make signoff`` from a clean checkout
     - ``8025427``
     - new layout from synthesis with every ECO of the chain, whole sign-off run of the ring ECO, ``SIGNOFF
       PASS``; every own check passing with its failing case but the spare check
     - +0.472
     - 0.00
     - +0.087
     - \-
     - 0
     - 56.5%
     - ``2026-12-26_release_1_10.rst``
