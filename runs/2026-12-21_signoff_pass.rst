Sign-off pass
=============

Run F: ``make signoff`` on commit ``12fd290``
----------------------------------------------

The third run of ``make signoff`` from a fresh clone, with ``SIGNOFF_FLAGS=--record``, and the first whole
run on the bench of ``5963991``. No input of the flow changed since run E, and the routed DEF is identical to
run E's. The flow to the filled and sealed GDS took 11 minutes, the hand-off views 1, the sign-off run 98 and
the project's own checks 21. The DRC check set the sign-off run's length, since its largest deck runs on one
core while the other checks run beside it.

.. code-block:: text

   PASS  design, size, placement, bench, structure, grid, antenna, parasitics, electrical, slack (63 of 63),
         corners, macros, crossings, coverage, equiv, exceptions, constrained, clocks, sdc, gatesim (18 of 18),
         mutants, power, routing, ir, rtl, lvs (26 of 26), drc (3 of 3), goals
   N/A   lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eisack: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock comparison does not apply in a clone, which holds no locked copy of the limits to compare with. The
limits file has not changed since ``52c31d7``. The record check wrote ``runs/signoff.csv``, whose 18 figures
equal run E's.

The project's own checks all passed after the sign-off run:

.. code-block:: text

   PASS worst clock tree cell clkbuf_4_0__f__000786_ at 3.9 mV          (limit 12.96 mV, 2769 cells)
   RESET X PASS: irq, tx_clk, spi_miso and tx_data known in all 15000 cycles after reset   (RTL, netlist)
   Utilization 54.7%  Floorplan rules: all met                           (detailed placement)
   Utilization 56.1%  Floorplan rules: all met                           (routed chip)
   SCAN SHIFT PASS: 16 chains deliver their pattern after their length  (final netlist, 658 or 659 flops)

.. list-table::
   :header-rows: 1

   * - figure
     - run E (``84b2ae8``)
     - run F (``12fd290``)
   * - verdict
     - fail (gate simulation)
     - pass
   * - worst setup slack, slow corner
     - +0.794 ns
     - +0.794 ns, the ``irq`` output; +0.795 ns inside, the low-pass filter of channel 4
   * - worst hold slack
     - +0.022 ns
     - +0.022 ns (fast corner, shift), +0.029 ns (fast corner, func and bist)
   * - virus power, slow corner
     - 60.0 mW
     - 60.0 mW, of which 24.8 mW in the pads and 8.6 mW in the clock
   * - worst static drop at the virus current
     - VDD 2.12 mV, VSS 1.83 mV
     - VDD 2.12 mV (0.20%) at (1455, 1447) um, VSS 1.83 mV (0.17%) at (1316, 1769) um
   * - gate simulation of the final netlist
     - 17 of 18
     - 18 of 18, ``test=bist`` among them
   * - mutants
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.0% and 98.4% (bench of ``5963991``)
     - 99.0% and 98.4%
   * - DRC markers counted
     - 0
     - 0 (821 Pad.fR markers inside the kit's pad cells are not counted)

The worst path of each kind, from the sign-off report (slack, start, end):

.. code-block:: text

   setup     func  slow  0.795  g_channel[4].u_filter.step[1]            -> u_filter.low_pass[31]
   output    func  slow  0.794  u_host.u_registers.irq                   -> irq
   recovery  func  slow  1.289  u_reset_synchronizer.stage_last          -> g_channel[0].u_registers.tributary[3]
   hold      func  fast  0.029  g_channel[0].u_capture_control.memory_address[6] -> u_capture.u_macro/A_ADDR[6]
   removal   func  fast  0.367  u_rx_reset_synchronizer.stage_last       -> u_rx_capture.g_word[4].stored[5]
   hold      shift fast  0.022  u_host.u_spi.request_write               -> u_host.u_bridge.reg_write/SCD

The recovery path carries the core reset from its synchronizer through a string of 32 repair buffers
to the channel registers. It meets the period with 1.3 ns to spare, and was left as it is.

The mutant survivors are the four of the check after run E: the receive row delay register without reset
(1), ``test_mode`` stuck at 1 in the scan output select (21), the transmit event block's write acknowledge
(24), and the LOF frame count after a state change (100). Mutant 100 sets the count to 2 instead of 0 when LOF
changes, but the changed state also inverts the timer's condition, which clears the count in the next cycle.
Only an OOF change in that very cycle could show it.

Notes that passed with the run, and what it leaves out:

- The bench runs took 44 s together, over the 40 s that the sign-off command asks for. It notes this and
  passes.
- The RTL check proves all but 216 of 32,838 compare points and runs 20,000 random cycles on the channel
  filters' multiplier. The project's equivalence job proves the synthesized netlist equal to the RTL in full,
  multiplier included, in CI.
- LVS and DRC treat the SRAMs, pads, bond pads and I/O fillers of the kit as black boxes.
- Power is from a simulation without cell delays, so glitch power is left out. IR drop leaves out the pads'
  own current, which is drawn from the I/O supplies.

Checks outside the sign-off run
-------------------------------

Antennas with diodes not credited. The kit's antenna deck credits a diode that only a higher metal joins to
the gate. A copy of the deck that credits no diode at all was run on the GDS of run E, whose routed layout is
the same as run F's. It found no marker in any of its 31 rules (57 minutes on one core). It is not part of
``make signoff``.

Synthesis warnings. Synthesis warns of four reads of 12-entry arrays whose 4-bit index could pass the end.
Each was read in the RTL. In ``rx_pointer`` and ``tx_lane`` the out-of-range index only occurs where the read
is not selected (an AND with ``read_path >= 4``, and the high-order entries selected for paths 0 to 3). In
``rx_demap`` the tributary number is built as ``group * 3 + number`` with both in range, so it never passes
11. The other warnings are races in simulation. Most are between a change of ``test_mode`` and the reset
bypass, which cannot occur because ``test_mode`` is static in every mode. The rest are in the receive word
memory, whose reset is released by its synchronizer on the edge that also clocks the memory. The recovery
check times that release, and the memory holds zero on either side of it.

Not run: a second whole run at a different thread count, and any run at the typical corner's power.
