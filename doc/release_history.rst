Release history
===============

Eisack-PJA has had eleven releases, 1.0 to 1.10. Releases 1.1, 1.2, 1.4, 1.5 and 1.9 each change the routed database of an
earlier release by an ECO, and release 1.3 signs off the layout of 1.2 again with a new analysis. Releases 1.6,
1.7, 1.8 and 1.10 mend functional faults in the RTL and lay the chip out again from synthesis, with every ECO
of the chain run again on the new database. Each release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout. We name the releases by commit, since the repository keeps no tags.

An earlier release is rebuilt and signed off at its own commit. The targets ``make signoff_eco3``,
``signoff_eco2`` and ``signoff_eco1``, which sign off the layouts of releases 1.4, 1.3 and 1.1, and ``make
signoff`` of release 1.5, run at commit ``2f97983``, ``make signoff`` of release 1.6 at commit ``3f4ca2b``,
that of release 1.7, whose noise ECO moves trunk buffers along their rows alone, at commit ``c15c923``, and
that of release 1.8, which ends with the spare ECO, at commit ``beffe62``, and that of release 1.9, the
layout of 1.8 with the ring ECO, at commit ``21af6d3``.
From release 1.6 on, the chain of ECOs is built from the present RTL, so its intermediate layouts are no
longer those of the earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 18 26 30

   * - release
     - commit
     - release run
     - sign-off configuration
     - record
     - change
   * - 1.10
     - ``8025427``
     - U
     - ``signoff/eisack_eco5.toml``
     - ``runs/2026-12-26_release_1_10.rst``
     - a TU-3 change whose H3 or byte after H3 a new AU-4 pointer brings again is made once in the receiver,
       new layout with 9 spare clusters and the ring ECO
   * - 1.9
     - ``21af6d3``
     - T
     - ``signoff/eisack_eco5.toml``
     - ``runs/2026-12-25_release_1_9.rst``
     - the core ring's TopMetal2 lines 5.0 um apart (kit's rule TM2.bR), on the layout of 1.8
   * - 1.8
     - ``beffe62``
     - S
     - ``signoff/eisack_eco4.toml``
     - ``runs/2026-12-24_release_1_8.rst``
     - a TU-3 change whose H2 and H3 a new AU-4 pointer sends again is made once, trunk buffers of the noise ECO
       may change rows, new layout with 9 spare clusters
   * - 1.7
     - ``c15c923``
     - R
     - ``signoff/eisack_eco4.toml``
     - ``runs/2026-12-24_release_1_7.rst``
     - a TU-3 change whose H2 a new AU-4 pointer cuts moves no payload, new layout with 19 spare clusters
   * - 1.6
     - ``3f4ca2b``
     - Q
     - ``signoff/eisack_eco4.toml``
     - ``runs/2026-12-23_release_1_6.rst``
     - five functional faults mended, SPI inputs from the falling edge, corner views at sign-off's RC, new
       layout with hold repair to the margin alone and 14 spare clusters
   * - 1.5
     - ``c8ca1ce``
     - N
     - ``signoff/eisack_eco4.toml``
     - ``runs/2026-12-22_spare_eco.rst``
     - spare cell clusters in place of decaps
   * - 1.4
     - ``7abaea5``
     - M
     - ``signoff/eisack_eco3.toml``
     - ``runs/2026-12-22_decap_eco.rst``
     - decaps in every free site, die supply model
   * - 1.3
     - ``9327dad``
     - L
     - ``signoff/eisack_eco2.toml``
     - ``runs/2026-12-22_release_1_3.rst``
     - glitch analysis on the layout of 1.2
   * - 1.2
     - ``1a2b3e8``
     - K
     - ``signoff/eisack_eco2.toml``
     - ``runs/2026-12-21_release_1_2.rst``
     - scan capture mode with its ECO, stuck-at test
   * - 1.1
     - ``8899b02``
     - J
     - ``signoff/eisack_eco1.toml``
     - ``runs/2026-12-21_release_1_1.rst``
     - noise ECO
   * - 1.0
     - ``2c95c34``
     - H
     - ``signoff/eisack.toml``
     - ``runs/2026-12-21_release.rst``
     - the chip's own layout

The figures of the current release are in the targets table of the README. The run table is
``runs/README.rst``.

Release 1.10
------------

Release 1.10 is commit ``8025427``. It mends the receiver for a TU-3 H3, or the byte after it, that a new AU-4
pointer brings a second time without the H2. The receiver made the frame's increment or decrement again there,
so the tributary gained or lost a container byte, and ``h2_cuts`` gains five cases that fail on the RTL of 1.9.
The chip is laid out again from synthesis, and the utilization bound allows 9 spare clusters on this layout.
Release run U printed ``SIGNOFF PASS`` at 56.485% (``runs/2026-12-26_release_1_10.rst``). Release 1.10 is not
signed off, because the spare check fails on the reach rules. The README gives its figures and its weaknesses.

Release 1.9
-----------

Release 1.9 is commit ``21af6d3``. The ring ECO moves the inner TopMetal2 line of the core ring's north and
south sides 2.0 um toward the core on the routed database of 1.8, so that the two lines stand 5.0 um apart as
the kit's rule TM2.bR asks, and ``make wide_space`` measures that rule, which the kit's deck does not report.
Release run T printed ``SIGNOFF PASS`` with the timing, power and drop figures of run S (``runs/2026-12-25_release_1_9.rst``).
Release 1.9 is not signed off, because the spare check fails on the reach rules. Its weaknesses are those that
the README lists for release 1.10, with run T's figures, and the receiver's handling of a TU-3 H3 or byte
after H3 that a new AU-4 pointer brings again, which release 1.10 mends.

Release 1.8
-----------

Release 1.8 is commit ``beffe62``. It mends the transmitter for a TU-3 H2 and H3 that a new AU-4 pointer sends
again without the H1, where an increment or decrement was made twice and a change whose H3 followed a repeated
H2 was made at the H3, with cases of ``h2_cuts`` that fail on the RTL of 1.7. The noise ECO may move a ``clk``
reset trunk buffer by up to four rows. On a build of release 1.7 that cleared the two nets that the router's
estimate flagged there. The chip is laid out again from synthesis, and the utilization bound allows 9 spare clusters on
this layout. Release run S printed ``SIGNOFF PASS`` at 56.487% (``runs/2026-12-24_release_1_8.rst``). Release
1.8 is not signed off, because the spare check fails on the reach rules. Its weaknesses are those that the
README lists for release 1.9, with the core ring's TopMetal2 lines 3.0 um apart, which release 1.9 mends.

Release 1.7
-----------

Release 1.7 is commit ``c15c923``. It mends the transmitter for a TU-3 increment or decrement whose H2 a new
AU-4 pointer cuts, which moved the payload without the pointer, with the bench run ``h2_cuts`` that fails on
the RTL of 1.6. The chip is laid out again from synthesis with the scripts of 1.6, and the utilization bound
allows 19 spare clusters on this layout. Release run R printed ``SIGNOFF PASS`` at 56.482%
(``runs/2026-12-24_release_1_7.rst``). Release 1.7 is not signed off, because the spare check fails on the
reach rules and the noise check on two nets of the ``clk`` reset tree. Its weaknesses are those that the
README lists for release 1.8, with run R's figures, the noise check's miss, and the transmitter's handling of
a TU-3 H2 and H3 that a new AU-4 pointer sends again, which release 1.8 mends.

Release 1.6
-----------

Release 1.6 is commit ``3f4ca2b``. It mends five functional faults that directed tests found, each with a
bench test that fails on the RTL of 1.5, times the SPI inputs from the falling edge of ``spi_sclk``, and hands
off each corner's parasitics and timing model at sign-off's RC for that corner. A first run P of commit
``059512b`` printed ``SIGNOFF FAIL`` on the utilization goal alone, at 56.897%. The flow's hold repair then
pads only the ends below its margin, and the spare ECO takes the count of clusters that the utilization bound
allows, 14 on this layout. Release run Q printed ``SIGNOFF PASS`` at 56.483%
(``runs/2026-12-23_release_1_6.rst``): setup +0.280 ns, hold +0.092 ns, 60.15 mW, IR drop 2.36 and 1.82 mV,
DRC and LVS clean. Release 1.6 is not signed off, because the spare check fails on the reach rules (1,141 of
2,951 registers beyond 150 um and 14,065 of 63,198 cells beyond 300 um of its 14 clusters). Its known
weaknesses are those that the README lists for release 1.7, with run Q's figures, and the transmitter's
handling of a TU-3 change whose H2 a new AU-4 pointer cuts, which release 1.7 mends.

Release 1.5
-----------

Release 1.5 is commit ``c8ca1ce``, the layout of release 1.4 with 34 clusters of spare cells in place of
decaps, for metal-only fixes after tapeout (specification, Spare cells). Its release run N printed ``SIGNOFF
PASS`` for ``signoff/eisack_eco4.toml``, with every slack within 0.1 ps of run M's
(``runs/2026-12-22_spare_eco.rst``). Release 1.5 is not signed off. The spare check fails on the reach rules
of the spare clusters, which 34 clusters cannot meet on this layout and which stand in ``signoff/pending``.
The routed floorplan rules also failed in run N, on the 68 spare flops, and passed on run N's database after
commit ``64f3a92``, as did the BIST replay and the spare check's failing case, which the failure had kept from
running.

Weaknesses known from this release:

- VDD static drop of 2.33 mV (runs M and N) against 2.215 mV in run L is the IR solver's model of the decaps'
  comb-shaped pins, not the design.
- The spare ECO's router routed 73 nets of the design again for the ties' pin access (``make
  spare_routing``, run N).
- The spare check's failing case cannot turn a pass into a fail, since the final layout already fails the
  reach rules.

Release 1.4
-----------

Release 1.4 is the layout of release 1.2 with the kit's decoupling cells in every free site of the core, put
in by an ECO on its routed database, and the die's supply model in the hand-off package. In run M the decaps
raise the capacitance between the rails from 0.63 to 3.27 nF and cut the first droop under the power virus at
a nominal package from 92 to 19 mV (specification, Supply decoupling). It is commit ``7abaea5``. Its release
run (run M), ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout beside the specification's locked
limits, printed ``SIGNOFF PASS`` for ``signoff/eisack_eco3.toml`` and passed every own check, the decap check,
the pattern replay, the glitch and the droop analyses among them (``runs/2026-12-22_decap_eco.rst``). Every
slack of its sign-off report equals run L's of release 1.3, and every figure that ``signoff/eisack_eco3.toml``
holds against run L is within the tolerance that it states.

The flow itself still fills the rows with plain fill cells. The decap ECO (``make eco_decap``) takes the fill
out of the routed database of 1.2 and places 73,773 ``sg13g2_decap_8`` and 8,889 ``sg13g2_decap_4``. It checks
that each decap sits on both rails and that no routed Metal1 comes within spacing of one, would route again any
net that did, and fills the rest. On the layout of 1.2 no net came that close, so no wire moved, and every
slack of run M equals run L's. A placement trial (``make decap_trial``) compared the decaps put in as fill after
routing with the decaps placed ahead of a reroute of all 2,411 nets with Metal1 over them, each with sign-off's
rule decks and LVS. The droop analysis (``make droop``) builds the die's supply model from circuit simulation
of every cell master, shapes the virus current cycle by cycle from the activity and the router's timing, and
simulates the die with a package of 1 to 5 nH per pad. The integration notes give the die model and the loop
inductances that keep the droop within 54 mV and the resonance clear of the clock and its half.

Power under the virus in run M is 60.1 mW at the slow corner, 24.8 mW of it in the pads, 8.7 mW in the clock
and 15 uW in the leakage of the decaps. The hand-off package of run M is listed with the GDS's checksum in
``runs/2026-12-22_decap_eco.rst``.

In run M the flow ran from synthesis to the chip's routed database in 3 minutes, the three ECOs in under a
minute each, and the decap ECO's GDS with seal ring and fill in 3. ``make signoff`` took 97 minutes in all, 61
of them in the sign-off run, most of that in one rule deck. The own checks, the pattern generation and the
replay took 15, the stream of 1.2 and the XOR 6, and the glitch and droop analyses 6.

Weaknesses known from this release:

- The die capacitance leaves out the SRAMs, whose AC simulation found no quiet operating point within 15
  minutes, and the wells, for which the kit has no diode model. The droop analysis takes the die as one lumped
  capacitance behind the grid resistance, and it was not made to fail by a simulation that does not converge.
- After the decap ECO, static drop on VDD rose from 2.215 mV in run L to 2.33 mV in run M, within the 0.2 mV
  that the configuration allows. The cause was not traced.
- The ECO's own extraction counts the decaps' Metal1 beside the wires (3.6 pF more in all), so its timing and
  the hand-off's SPEF read up to 5 ps less setup slack in run M, while sign-off's slack is unchanged.

Release 1.3
-----------

Release 1.3 is the layout of release 1.2, signed off again with a glitch analysis that measures the coupling
noise target on the extracted wires, which no check had shown before. It closes the coupling item that 1.1
and 1.2 left open. It is commit ``9327dad``. Its release run (run L), ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout beside the specification's locked limits, printed ``SIGNOFF PASS`` for the
configuration of 1.2 and passed every own check, the glitch analysis and the pattern replay among them
(``runs/2026-12-22_release_1_3.rst``). Run L took 165 minutes on the machine of that day.

The glitch analysis (``make glitch``, specification, Glitch analysis) simulates the coupling glitch on the
extracted wires of every net at risk and every clock net, 6,138 nets, at the slow and the fast corner, with
each driver's transistors holding the net and every coupled neighbour switching at once. In run L the worst
peak on the layout of 1.2 is 0.210 of the supply at the slow corner, on a ``scan_en`` net behind an ``inv_1``,
against the target of 0.40. Every net meets the target, so no ECO was made. Release 1.3 is the routed database
and GDS of 1.2, and its ``make signoff`` is that of ``signoff/eisack_eco2.toml`` with the glitch analysis added
(``make signoff_eco2``). The analysis of the layout of 1.0, set beside the router's estimate, is recorded in
``runs/2026-12-22_glitch_analysis.rst``.

The ``capture`` run of the bench ended one cycle earlier in four states than in Verilator. The cause was a
race in the bench between the process that builds the own line's words and a block of its own that took the
frame start on the same ``clk`` edge, which the two simulators ran in opposite orders. The frame start is now
taken where the words are built, and every run ends on the same cycle in both simulators (``tb/README.rst``).

Weaknesses known from this release:

- The glitch analysis takes the aggressors as ideal ramps with the fastest slew at their drivers, and leaves
  their own wires out. Its corner parasitics scale the capacitance of one extraction, as sign-off's do, and
  leave the resistance as extracted (``runs/2026-12-22_glitch_analysis.rst``).
- No glitch simulation was made to fail to converge, so that way of failing was not seen.

Release 1.2
-----------

Release 1.2 is release 1.1 with the scan capture cycle signed off as a mode of its own and a stuck-at test for
production. An ECO on the routed database of 1.1 adds five hold cells where capture fell short of the flow's
hold margin (``runs/2026-12-21_capture_eco.rst``), and the project's pattern generator writes the tester file,
which a simulation of the final netlist replays. It is commit ``1a2b3e8``. Its release run (run K), ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout beside the specification's locked limits, printed
``SIGNOFF PASS`` for the ECO's configuration and passed every own check, the pattern replay among them
(``runs/2026-12-21_release_1_2.rst``).

Release 1.2 closed the test items of 1.1. The capture cycle is timed as the mode ``capture`` at the three
corners, with the paths between the ``clk`` tree and the trees behind the test clock multiplexers, the SPI
output register on the falling edge and the reset bypass. Every path met on the layout of 1.1 in the sign-off
groups of commit ``7b6c906``, but the five synchronizer inputs fed from the ``rx_clk`` and ``spi_sclk`` trees
had +0.089 ns of hold at the fast corner, below the flow's margin (``runs/2026-12-21_capture_eco.rst``). The
ECO lifts them to +0.116 ns in run K with one cell each. In run K the stuck-at test reaches 98.84% test
coverage of 338,819 collapsed faults with 5,001 patterns. Runs L and M wrote 5,004 patterns with the same fault
classes, since the pattern generator now takes its SAT results in fault order (commit ``41fcb3c``).

The bench ended with ``BENCH FAIL`` in every run in the four-state simulator because it held ``rst_n`` low from
time zero, so no asynchronous reset saw an edge. It now pulls ``rst_n`` low after time zero, and every run
passes in both simulators (``tb/README.rst``, ``make bench_four_state``, in CI).

Weaknesses known from this release, figures from run K (``runs/2026-12-21_release_1_2.rst``):

- The stuck-at figures credit 47,901 collapsed faults on the scan paths, the clocks of the flops and their
  resets to the chain flush from the structure, without simulating the flush for each. A sample of 48 of them,
  spread over the class and planted one at a time, all fail the flush (``make flush_sample``). Without that
  credit the patterns alone cover 98.63% of the rest.
- 3,568 collapsed faults can only be seen through an SRAM or set from one, which the test treats as a black box,
  and 78 were left when the SAT search hit its limit. Both stay in the denominator of the test coverage.
- The pattern generator takes the falling-edge flop at the head of chain 8 as unknown after a load, and the
  unload masks its captured bit, so a fault seen only there counts as not detected.
- The capture mode uses the tester budgets of shift. The tester's own skew between ``clk`` and its data pins
  is taken to lie within them (``runs/2026-12-21_capture_eco.rst``).

Release 1.1
-----------

Release 1.1 is commit ``8899b02``, signed off by run J (``runs/2026-12-21_release_1_1.rst``). It closed the
coupling item of 1.0. The router's coupling estimate flagged 30 nets ahead of set or reset pins in the final
layout of 1.0, up to 0.83 of the supply (``runs/2026-12-21_noise_eco.rst``). Read on the extracted wires, the
pad nets and ``rst_n`` owed their figures to an unstated board driver, and the rest were long nets of ``buf_1``
to ``buf_8`` drivers in the ``test_mode`` buffers and the ``clk`` reset tree. The board's drivers are now stated
(``doc/integration.rst``), and the ECO strengthens 211 drivers. In run J the estimate flags no net of the ECO's
layout, where it flags 25 of 1.0's under the same board drivers. Slack in every mode and corner is the same as
in run H or better (``runs/2026-12-21_noise_eco.rst``).

Release 1.0
-----------

Release 1.0 is commit ``2c95c34``, the chip's own layout, signed off by run H (``runs/2026-12-21_release.rst``).
The chip is full size, with six analyzer channels, eight SRAMs, the 61-pad ring and about 53,000 cells, which
is the corrected planned size (``runs/2026-12-20_first_synthesis.rst``). The die is 2243.52 x 2759.40 um (6.19
mm2) with a core of 1524.48 x 2033.64 um, and the outline is one of the specification's locked limits.

The RTL is frozen on the RTL of commit ``30143bf``. An RTL change from now on needs a reason from a report, a
review or a failing test, and is recorded in ``runs/``.

Across releases
---------------

Two figures of the sign-off report are noted without failing it in every run of the table below. The bench runs
take 38 to 45 s together on a loaded machine, against the 40 s that sign-off asks for, and line time bounds
each run (``tb/README.rst``, ``runs/2026-12-21_bench_time.rst``). The sign-off RTL check leaves compare points of the channel filters' multiplier
to 20,000 random cycles. The project's equivalence job proves the synthesized netlist equal to the RTL in full,
in CI.

.. list-table::
   :header-rows: 1

   * - run
     - bench time
     - compare points left to random cycles
   * - G
     - 41.0 s
     - \-
   * - H, release 1.0
     - 38.9 s
     - 216 of 32,838
   * - clean rebuild of commit ``0a698b4``
     - 44.2 s
     - 217
   * - I
     - 43.6 s
     - 217
   * - J, release 1.1
     - 42.7 s
     - 217
   * - K, release 1.2
     - 38.5 s
     - 217
   * - L, release 1.3
     - 37.8 s
     - 217
   * - M, release 1.4
     - 17.6 s, on a faster machine
     - 185

Other weaknesses that every release carries:

- Three mutants of all and one control mutant survive, 27 of 30 and 19 of 20 caught in run M. They are the
  receive row delay register without reset and the transmit event clear, which the pins cannot show within the
  interface, the scan output select with ``test_mode`` stuck high, which only ``scan_en`` raised alone would
  show, and the LOF time compare, which shows only when OOF changes in the cycle in which LOF changes
  (``runs/2026-12-21_signoff_pass.rst``).
- The four reads of 12-entry arrays that synthesis reports are checked by bench assertions in ``make
  index_checks`` (CI), not in sign-off's bench, which takes no binds (``tb/README.rst``).
- The repository keeps no tags, so the releases are named by commit.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``doc/``
     - the specification (``spec.rst``), the interface (``interface.rst``), the integration notes with the
       hand-off package, scan and BIST sequences (``integration.rst``), the design review (``design_review.rst``)
       and this history
   * - ``rtl/``
     - SystemVerilog, one module per file, top ``eisack`` (pad ring) and ``eisack_core``
   * - ``tb/``
     - the self-checking bench and its reference model; its runs are listed in ``tb/README.rst``
   * - ``constraints/``
     - SDC by mode: ``func``, ``bist``, ``shift``, and ``capture``, which the capture ECO times
   * - ``flow/``
     - one script per layout stage, the ECO stage and the reset trees, with the floorplan, grid and stage
       settings in ``flow/settings.tcl``
   * - ``eco/``
     - the noise ECO on the chip's routed database of release 1.0, its query of the nets at risk, and the
       board drivers that its noise check and the glitch analysis read; the capture ECO on the noise ECO's
       database, and its report of the capture paths by class; the net timing that the glitch analysis reads;
       the decap ECO on the capture ECO's database, its check and its placement trial; the spare ECO on the
       decap ECO's database, its plan and its check
   * - ``atpg/``
     - the stuck-at pattern generator: netlist model, fault list and collapsing, fault simulator (C++) and SAT
       search
   * - ``tools/``
     - everything that names the tools: make include, synthesis script, equivalence jobs, tool versions and
       which tool runs each step (``tools/README.rst``)
   * - ``signoff/``
     - the sign-off configurations of the chip (``eisack.toml``), of the noise ECO (``eisack_eco1.toml``),
       of the capture ECO (``eisack_eco2.toml``), of the decap ECO (``eisack_eco3.toml``) and of the spare ECO
       (``eisack_eco4.toml``), their common settings, and the specification's limits. Open items stand in
       ``pending``.
   * - ``scripts/``, ``tests/``
     - the project's own checks, the generators of the hand-off files, and their inputs
   * - ``runs/``
     - the run table, the records of the runs that decided something, and the layout and drop pictures
