Design review
=============

The plan was reviewed from the requirements and the plan alone, before design work, by working concrete cases
through it. A second reading of the plan later added the cases S1 to S5, and the plan of the decap ECO of
release 1.4 the cases D1 to D5, and that of the spare ECO of release 1.5 the cases E1 to E4. Each row gives the failing case, its
severity, the fix now in the specification, the bench run or flow run that covers it, and its result on the
frozen RTL. Bench runs are named
by their plusargs (``test=NAME``); the runs are listed in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A clean DS3 in a TU-3 read about 38 UI peak to peak in the high band, because the phase detector
       compared the gapped phase with a reference below 10 Hz and so measured the 20 UI overhead sawtooth.
     - serious
     - The channel DPLL is the reference desynchronizer with programmable PI gains. The measured phase is
       the NCO phase less a nominal phase, so the loop count stays at 22.
     - ``test=jitter``: a clean tributary near zero in both bands, and the wide-band step of one pointer
       adjustment
     - passes in sign-off run G
   * - R2
     - A 512-sample record covered 105 us, while adjustments are 500 us apart, and reading it over SPI took
       3 ms, during which it was rewritten about 30 times.
     - serious
     - Decimation, a trigger on the path's pointer events with a pre-trigger count, a one-shot stop with a
       done flag and a readable write address.
     - ``test=capture``: a triggered one-shot record read back whole and equal to the model
     - passes in sign-off run G
   * - R3
     - A deserializer 3 bits off the byte boundary never shows ``0xF6F6``, so alignment at byte offsets
       stays in LOF.
     - serious
     - The aligner searches all 16 bit offsets of the word.
     - ``test=align``: every offset, and a bit slip in mid-traffic
     - passes in sign-off run G
   * - R4
     - In mode 0 the first read bit leaves 50 ns after the last address bit, while the synchronizer, bus and
       SRAM read take 60 to 86 ns. A request toggle under the select reset would also issue a frame twice.
     - serious
     - A dummy byte between address and data in read frames. The toggle, address and data registers are
       outside the select reset.
     - ``test=spi``: reads at 10 MHz at every synchronizer phase, and ``test=bist_traffic``: capture memory
       reads against its writes
     - passes in sign-off run G
   * - R5
     - The size table gave 31.1k cells at five channels and 34.7k at six, and "nearest to 32,000" chose five,
       losing an SRAM and a loop.
     - serious
     - Six channels stay unless the count at six is more than one channel from 32,000 and another count lies
       nearer.
     - first synthesis, recorded in ``runs/2026-12-20_first_synthesis.rst`` with the counts by unit and the
       choice
     - six channels kept at 52,841 cells, with the planned size corrected
   * - R6
     - Three 512-word SRAMs side by side with two channels are 1410 um, wider than the 1407 um core.
     - serious
     - At most two SRAMs side by side, in the arrangement of the floorplan.
     - first placement, with ``scripts/check_floorplan.tcl`` holding orientation and keep-outs
     - rules met on the placed and on the routed chip of runs D, E and F
   * - R7
     - Marching 0 to 511 on a 256-word memory wraps onto words already written and fails a good chip.
     - serious
     - Each memory is marched at its own depth.
     - ``test=bist`` on all memories, and the faulty-memory bench in ``tests/bist_fault``
     - passes in sign-off run G, and on the final netlist; the faulty-memory bench passes in CI
   * - R8
     - A wrapper that delays the BIST enable swallows the first March write, and a capture write in the guard
       cycle is lost.
     - serious
     - The BIST engine owns the mode change: busy, two idle cycles, enable, run, and the reverse.
       Users pause, and host accesses to a busy memory complete at once (see S4).
     - ``test=bist_traffic``
     - passes in sign-off run G
   * - R9
     - A transmit soft reset at divider count 1 brought the next ``tx_clk`` edge 17.15 ns after the last, a
       58 MHz clock for the board.
     - serious
     - The divider and launch phase take the chip reset only. The soft reset sends zero words.
     - ``test=resets``, with assertions on every ``tx_clk`` period and launch cycle in every run
     - passes in sign-off run G on the RTL, and in gate simulation of the final netlist
   * - R10
     - With ``rx_clk`` stopped the FIFO stays empty, no frame check falls due, LOF never asserts, and the
       NCOs wind up.
     - serious
     - An ``rx_clk`` activity monitor (LOS), a time-based LOF timer, and a channel hold on LOS, OOF, LOF,
       AIS or LOP.
     - ``test=align``, which stops ``rx_clk`` in mid-traffic, and ``test=resets`` for the receive soft reset
     - passes in sign-off run G
   * - R11
     - About 720k cycles of simulation had no budget against the 40-second limit.
     - serious
     - A cycle budget per run, shared acquisition, and the simulator's rate measured on the first RTL.
     - each run's cycles and time in ``tb/README.rst``
     - miss: the runs take 920,197 cycles, 2% fewer than in run F, and 38.3 s in the bench check on commit
       ``063a103`` at a load of 9 on 15 cores, but up to 42 s under heavy load
       (``runs/2026-12-21_bench_time.rst``)
   * - R12
     - The 30 mA output pad's Liberty limit is 2.63 pF at the slow corner, below the 10 pF board load.
     - minor
     - The load stays 10 pF. The pads' outside pins are listed as macro pins and held to their tables (30 pF).
     - ``signoff/eisack.toml``, timing electrical check
     - passes in sign-off run G
   * - R13
     - The SRAM inputs need 0.85 to 0.92 ns of hold at the slow corner, against about 0.4 ns of flop
       clock-to-output.
     - minor
     - Unused masks are tied, and hold buffers along the SRAM pin edges are budgeted.
     - hold at both corners after the clock tree
     - hold met at all corners in sign-off run G
   * - R14
     - An offset of all ones overflows every cycle, far beyond the legal justification rate.
     - minor
     - Offsets are limited to 73644, one request every four frames, which is the full offset.
     - ``test=pointers``, ``test=virus``
     - passes in sign-off run G
   * - R15
     - The bit count per word was sized for 16 bits, while a tributary gets at most one byte of a word.
     - minor
     - Counts are 0 to 8.
     - ``test=pointers``
     - passes in sign-off run G
   * - S1
     - On a line 0.1 ppm faster than ``clk / 3``, words arriving after two cycles instead of three stepped the
       gapped phase against a ``clk``-timed NCO, and about 0.3 UI of false wide-band jitter was read.
     - serious
     - The NCO and the nominal phase step once per received word, and a sample is taken every eight words,
       so the channel works in line time.
     - ``test=jitter``, on a line 0.9 ppm off ``clk / 3``
     - passes in sign-off run G
   * - S2
     - After a 1 ms loss, the held NCO had advanced 44,736 UI past the still gapped phase, so the loop
       restarted with a huge error and the peaks recorded the transient.
     - serious
     - When a hold ends, the gapped phase is preset to the NCO phase and the integrator kept. Peaks and
       capture stay paused for ``CH_SETTLE`` samples.
     - ``test=align``, holds and their recovery
     - passes in sign-off run G
   * - S3
     - Offset and pattern requests on one path could come two frames apart, which is illegal, and the three
       units could each resolve them differently.
     - serious
     - One arbiter per path with a four-frame spacing, fixed priority, cancellation of opposite requests,
       one pending request per source and a sticky flag for dropped requests.
     - ``test=pointers``
     - passes in sign-off run G
   * - S4
     - A host read of a memory under BIST was stalled, but SPI has a fixed dummy byte and no wait, so old data
       was shifted out and the next frame could be lost.
     - serious
     - The register bus is never stalled. An access to a busy memory completes at once with read data zero,
       writes ignored and a sticky flag. BIST status stays readable.
     - ``test=bist_traffic``
     - passes in sign-off run G
   * - S5
     - The power workload included acquisition, when the channels are held and capture is paused, so the
       measured current was about 18% below the virus current.
     - serious
     - The virus run prints the time from which every channel captures, and sign-off records power activity
       from then on. The run fails if a channel stops capturing.
     - ``test=virus`` and the power window in ``signoff/eisack.toml``
     - passes in sign-off run G, whose power check used the window
   * - D1
     - A first droop within 5% of the supply (54 mV) in the worst cycle cannot be met by the die alone: with
       every free site holding a decap, sharing one cycle's charge gives about 70 mV, whatever the package.
     - serious
     - No droop target is set for the die. The decap ECO fills every free site, the hand-off carries the die
       model, and the integration notes state the package assumption and the loop inductance that keeps the
       droop within 54 mV (specification, Supply decoupling).
     - ``make droop``, virus current shaped by the activity and the router's timing, 1 to 5 nH per pad
     - no target set. In run M the shaped current droops 17 to 21 mV with the decaps, and the bound of
       each cycle's charge inside the insertion window 68 to 72 mV
   * - D2
     - The resonance of the die and the package can fall on 116.64 MHz or on 58.32 MHz, where every cycle or
       every other cycle drives it.
     - serious
     - The droop analysis runs many cycles, the step from idle to the virus and a pattern of alternating
       cycles, and gives the resonance and peak impedance at 1, 3 and 5 nH. The integration notes give the
       loop inductances at which the resonance keeps 10% clear of both.
     - ``make droop``, impedance every 0.05 nH
     - in run M the resonance lies at 62 to 139 MHz with the decaps, clear of both below 1.15 nH and from
       1.80 to 4.65 nH per pad; the alternating pattern gives 74.6 mV at 5 nH
   * - D3
     - Decaps put into the free sites after routing short routed Metal1 wires to their rails, which the rule
       decks do not mark.
     - serious
     - The decap ECO removes the fill, places the decaps and routes again every net whose Metal1 comes within
       the Metal1 spacing of a decap. A placement trial compares decaps put in as fill with decaps placed
       ahead of a reroute, with the rule decks and LVS on both.
     - ``make decap_trial``, ``make decap_check`` and its failing case, LVS and rule decks of sign-off
     - no net met a decap in either case, and both passed the rule decks and LVS; ``decap_check`` and its
       failing case passed in run M
   * - D4
     - Decaps leak, and a power figure that leaves them out is low.
     - minor
     - Their leakage is the kit's Liberty's, and the sign-off power run is read for the decap instances.
     - power group of the sign-off run of ``signoff/eisack_eco3.toml``
     - run M's power read all 82,662 decaps, 15.4 uW of leakage
   * - D5
     - The locked ceiling of 64,000 cells might count the decaps, which would leave room for far fewer than
       the free sites hold.
     - serious
     - The counters of sign-off are read on the trial layout. If the ceiling counted decaps, only as many as
       it leaves room for would be placed, nearest the clock-tree cells and the one-cycle loops.
     - size, placement and power groups of the placement trial's sign-off run
     - the ceiling counts the synthesized netlist (53,894 cells), and placed cells and utilization leave the
       decaps out, so none was capped
   * - E1
     - Spare flops with a tied ``CLK`` could be listed by the timer as unclocked registers, 68 pins in every
       mode, and fail sign-off's ``constrained`` check.
     - serious
     - A scratch run of sign-off's timing group on a copy with the clocks tied decides it. If they are reported,
       each spare flop joins the nearest ``clk`` leaf within the fanout limit.
     - ``signoff run signoff/eisack_eco4.toml --only timing`` on the scratch layout, with its own ``--out``
     - ``constrained`` passed 33 of 33 items with the clocks tied, so the flops stay on their tie; the same
       run failed ``parasitics`` on the 34 tie nets, whose names equalled their tie cells', and the nets were
       renamed
   * - E2
     - Spreading the clusters by cell count breaks the 150 um reach of the loop and receive registers.
     - serious
     - Clusters are placed by the reach rules first, and a script checks both distances before routing and on
       the final database.
     - ``make spare_check`` and its failing case
     - the rules cannot be met with the count that the utilization allows (a greedy cover takes 60 on the
       layout of 1.5, 69 on that of 1.7 and 65 on that of 1.10); the ECO places each cluster where it reaches
       the largest share still out of reach, leaving 1,586 of 2,963 registers beyond 150 um and 26,107 of
       63,466 logic cells beyond 300 um with the 9 clusters of release 1.10 (run U), listed in
       ``signoff/pending``
   * - E3
     - The ``[frozen]`` ``layers`` key compares nothing below Metal1, so a "metal-only" ECO that resized a cell
       would pass under it.
     - serious
     - The metal-only procedure keeps ``base_layers``, and ``layers`` names only routing layers that the change
       leaves alone.
     - specification, Spare cells, Metal-only ECO
     - written into the procedure; the ring ECO of release 1.9, which moves TopMetal2 alone, keeps
       ``base_layers`` and holds Metal1 to TopVia1 under ``layers`` (run T)
   * - E4
     - 35 clusters would leave under 330 um2 below 56.5% utilization, four antenna diodes.
     - minor
     - The count is the headroom below 56.5% less a reserve of 400 um2, divided by a cluster's 243 um2.
     - placement group and utilization goal of ``signoff/eisack_eco4.toml``
     - 34 clusters on the layout of 1.4 (release 1.5), 14 on that of 1.6 (run Q), 19 on that of 1.7 (run R),
       9 on that of 1.8 (run S) and 9 on that of 1.10 (run U)
