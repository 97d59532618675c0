First whole sign-off runs
=========================

Run A: the whole sign-off run on the layout of commit ``cd1e6ea``
------------------------------------------------------------------

Every group ran. It passed lock, design, size, structure, placement, bench, antenna, grid, equiv, coverage,
parasitics, electrical, slack (63 items, every mode and corner), corners, gatesim, exceptions, constrained,
clocks, macros, power, ir, rtl and lvs. It failed these:

.. code-block:: text

   FAIL  crossings  reset/rst_n: rst_n to u_core.g_channel[0].u_channel.active: stage 1 of 2 ... must feed
                    one flip-flop of its own clock and nothing else ... and 7238 more
   FAIL  sdc        input_delay/func: rx_data[0] ...: [3.076, 12.08] ns against the pin edge at
                    slow_1p08V_125C (min at most 2, max at least 11)
   FAIL  routing    error rules: [ERROR DRT-0302] Unsupported multiple pins on bterm clk
                    top_layer: 43 nets above Metal5: clk on TopMetal2 at 1402.000 2654.000 um ...
   FAIL  mutants    all: 73.333 % (at least 85), 22 of 30 caught
                    control: 60 % (at least 70), 12 of 20 caught

The run was stopped during drc to start run C; the back-end deck had finished by then.

Causes and fixes
~~~~~~~~~~~~~~~~

- crossings: synthesis rebuilt the reset synchronizer's test bypass as a multiplexer plus an AND-OR side
  term that also reads the pad reset. The term is redundant, but the crossing check traces structure, so the
  pad reset seemed to reach 10,278 flops unsynchronized. The bypass is now one kit multiplexer
  (``30143bf``). The crossings check then passed on the new layout (run B).
- sdc: every port is a pad, which sign-off times against the clock's own pad edge. The SDC had placed the
  budgets at the mean register arrival, 1.08 to 1.66 ns later. The budgets now name their clocks directly
  (``30143bf``).
- routing: two pins on TopMetal2 for every signal port; see the first layout record. One Metal5 pin per
  port now (``30143bf``).
- mutants: the survivors below need better tests; the design stays as it is.
- drc: the back-end deck reported fill shapes off the manufacturing grid on Metal1 to TopMetal2
  (about 816,000 markers, most on Metal5 and Metal4), 1298 markers of M2.b and 402 of M1.b, besides the
  Pad.fR markers that sign-off notes and does not count. The fill script places its shapes on a grid that
  the kit's rule does not share, which is the next work on the layout.

Figures of run A: setup and hold met at all three corners in func, bist and shift, power 59.8 mW under the
virus at the slow corner (activity from the time all channels capture), static drop 2.22 mV (0.21%) on VDD
and 2.07 mV (0.19%) on VSS against 17.3 mV, and at most 4.2 mV at any clock tree cell (VDD and VSS drops
added) against 12.96 mV, by ``make clock_ir``.

Mutant survivors
~~~~~~~~~~~~~~~~

.. code-block:: text

   rtl/rx_pointer.sv:176         delay_row is never reset
   rtl/channel_registers.sv:110  decimation[0] stuck at 1 (channel 3)
   rtl/channel_capture.sv:65     triggered stuck at 1 in '!triggered'
   rtl/tx_arbiter.sv:192         constant bit inverted in 'decision_action == ACTION_NEW' (path 12)
   rtl/host_registers.sv:77      bit 5 of '~reg_write_data[8+:NUM_CHANNELS]' inverted (IRQ clear, channel 5)
   rtl/host_bridge.sv:78         reg_address[12] stuck at 0 in a channel select
   rtl/eisack_core.sv:464        test_mode, and scan_en, stuck at 1 in 'test_mode && scan_en'
   rtl/tx_framer_registers.sv:159 'reg_write && block == BLOCK_EVENTS' stuck at 0
   rtl/channel_capture.sv:114    write inverted as the condition of the write address step
   rtl/channel_registers.sv:76   'offset == 6'(i)' stuck at 1 (channel 5)
   rtl/channel_capture.sv:120    'if (arm)' after a restart while recording, stuck at 0 and at 1
   rtl/rx_pointer.sv:772         restart inverted in a path's state clock gate enable
   rtl/rx_align.sv:289           constant bit inverted in the LOF frame count compare
   rtl/channel.sv:133            '!soft_reset' stuck at 1 in the channel's active flag

Most fall on paths that the bench does not look at closely enough: channels 3 and 5 and path 12 are never
checked for their own decimation, register decode, arbiter new-pointer event or soft reset, the test
outputs are never checked with scan_en or test_mode alone, and no run takes the LOF time to its upper
values. Each is a test to add, run by run.

Run B: slack, sdc, routing, crossings and clocks on the layout of commit ``30143bf``
--------------------------------------------------------------------------------------

.. code-block:: text

   PASS  crossings  13 of 13 items passed
   FAIL  slack      hold/shift/slow_1p08V_125C: -1.5145 ns, rx_data[7] to
                    u_core.u_rx_pointer.g_path[7].state_stored[17]$_DFF_PN0_/SCD; 15 of 11512 endpoints miss
                    removal/shift/slow_1p08V_125C: -0.45852 ns, rst_n to u_core.u_host.u_spi.shift_in[21]/RESET_B

With the budgets counted from the pad edge, a tester input that changes at the clock edge reaches the
first flop of a chain before the clock does, by the clock tree's insertion delay. The tester now changes its
inputs from 5 ns after the edge (``be0975a``), which the specification states.

Run C: the whole sign-off run on the layout of commit ``be0975a``
------------------------------------------------------------------

The flow rebuilt the chip from synthesis to GDS in 10 minutes (56.3% routed, no router violations), and the
whole sign-off run was made on it, with ``--record``.

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, grid, antenna, crossings, macros, equiv,
         coverage, parasitics, electrical, slack (63 of 63), corners, exceptions, constrained, clocks, sdc,
         gatesim, power, ir, routing, rtl, lvs
   FAIL  mutants    all: 73.333 % (at least 85), 22 of 30 caught
                    control: 60 % (at least 70), 12 of 20 caught

The three fixes of run A and B hold: crossings, sdc and routing pass. Power under the virus is 60.3 mW at the
slow corner, the static drop is 2.13 mV (0.20%) on VDD and 1.83 mV (0.17%) on VSS, and the worst clock tree
cell sees 3.9 mV (``make clock_ir``). The gaps that the floorplan now leaves between SRAMs that stood edge to
edge remove the M1.b and M2.b markers that the abutted SRAMs caused in run A. The mutant survivors are those
of run A.

.. list-table::
   :header-rows: 1

   * - figure
     - run A (``cd1e6ea``)
     - run C (``be0975a``)
   * - crossings
     - fail, 10,278 flops
     - pass
   * - sdc
     - fail, budgets 1.08 to 1.66 ns late
     - pass
   * - routing
     - fail, two pins a port, 43 nets above Metal5
     - pass
   * - virus power
     - 59.8 mW
     - 60.3 mW
   * - worst static drop, VDD
     - 2.22 mV
     - 2.13 mV
   * - worst clock tree cell drop
     - 4.2 mV
     - 3.9 mV
