Noise ECO on the reset and test-control nets
============================================

Every build of release 1.0 ended with the router's warning that switching neighbours could flip nets ahead
of set or reset pins, by up to 0.83 of the supply. No sign-off check covers coupling noise. The noise ECO
reads that estimate on the final wires, finds its causes and mends them on the routed database of 1.0, which
``make`` still builds unchanged. The layouts below were built in the working build from commit ``2c95c34``'s
flow and the ECO scripts of commit ``4eb2420``. The specification derives the target (Coupling noise at the
resets and test controls).

What the estimate said
----------------------

The flow's stages name only the worst net (excerpt in ``tools/logs/noise_estimate_1_0.txt``): 4 and then
29 nets after the clock tree, worst ``clk_reset_net_1433`` at 0.69 and 0.74 of the supply, 23 nets after
global routing, worst ``net217`` at 0.73, and 30 nets in the final stage, worst ``_000975_`` at 0.83.

``make noise_check`` lists the final stage in full (``tools/noise_estimate.tcl``). Read with the constraints
of 1.0 alone, the 30 nets of the final layout were, by group:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - group
     - nets
     - worst, and the rest
   * - ``test_mode`` pad and its buffers
     - 8
     - pad net ``_000975_`` 0.83, ``net7887`` 0.74, ``net217`` 0.70, ``net218`` 0.68, ``net219`` 0.65, three
       behind them unread
   * - ``spi_cs_n`` pad
     - 2
     - pad net ``_000976_`` 0.79, one behind it unread
   * - ``rst_n`` pad, board side
     - 1
     - ``rst_n`` 0.70
   * - ``clk`` reset tree
     - 19
     - trunk ``clk_reset_net_1432`` to ``1434`` 0.65 and 0.66, and 16 nets of the level below, 0.62 to 0.66
   * - ``rx_clk`` reset tree, synchronizer outputs, ``scan_en``
     - 0
     - the estimate does not look at scan enables

A net behind a net that the list takes off loses its reading with it, so the list counts those without a
figure. The lowest figure flagged in any reading was 0.62.

Reading the worst nets
----------------------

The worst net of each group, read on the extracted final wires of 1.0 (couplings by pairs of nets, slews the
fastest of any scene):

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 10 10 24 18

   * - net
     - driver
     - length
     - total
     - coupled
     - largest aggressors
     - estimate
   * - ``_000975_`` (``test_mode``)
     - pad
     - 48 um
     - 4.2 fF
     - 0
     - none
     - 0.83, not credible
   * - ``rst_n``
     - board, through the bond pad
     - no wire
     - 1.62 pF of pad
     - 0
     - none
     - 0.70, not credible
   * - ``net7887`` (``test_mode``)
     - ``buf_1``
     - 460 um
     - 58 fF
     - 3.8 fF (7%)
     - 0.35 fF at 147 ps, 0.32 fF at 96 ps
     - 0.74, not credible
   * - ``net217`` (``test_mode``)
     - ``buf_1``
     - 383 um
     - 40 fF
     - 28.5 fF (71%)
     - clock nets of 2.7, 0.9 and 0.8 fF at 25 to 53 ps
     - 0.70, credible
   * - ``clk_reset_net_1422``
     - ``buf_1``
     - 799 um
     - 83 fF
     - 41.5 fF (50%)
     - clock nets of 3.3 and 2.6 fF at 20 ps
     - 0.66, credible
   * - ``clk_reset_net_1433`` (trunk)
     - ``buf_8``
     - 2,237 um
     - 227 fF
     - 82 fF (36%)
     - a clock net of 7.8 fF at 43 ps, flop outputs of 4.9 and 2.5 fF at 95 ps
     - 0.66, high for its driver
   * - ``clk_reset_net_1435`` (root)
     - ``buf_16``
     - 1,927 um
     - 225 fF
     - 125 fF (55%)
     - 11.8 fF at 109 ps, 5.2 and 4.7 fF at 270 to 340 ps
     - not flagged
   * - ``net9275`` (root's input)
     - ``buf_2``
     - 202 um
     - 26 fF
     - 21.5 fF (83%)
     - 0.75 fF at 50 ps, 0.61 fF at 100 ps
     - not flagged
   * - ``clk_reset_net_1254`` (longest leaf net)
     - ``buf_4``
     - 572 um
     - 50 fF
     - 7.6 fF (15%)
     - a clock net of 5.6 fF at 32 ps
     - not flagged
   * - ``rx_reset_net_18`` (``rx_clk`` tree)
     - ``buf_1``
     - 308 um
     - 35 fF
     - 20.6 fF (58%)
     - a clock net of 1.6 fF at 20 ps
     - not flagged
   * - ``clk`` synchronizer output
     - flop
     - 12 um
     - 1.7 fF
     - 1.1 fF
     - 0.29 fF, held by case analysis
     - not flagged
   * - ``_001089_`` (``scan_en`` pad)
     - pad
     - 565 um
     - 51 fF
     - 16.8 fF (33%)
     - 2.9 fF at 130 ps, 2.3 fF at 52 ps
     - not read
   * - ``_002794_`` (``test_mode`` and ``scan_en``)
     - ``and2_1``
     - 614 um
     - 79 fF
     - 46 fF (59%)
     - 18.6 fF at 237 ps, 9.9 fF at 271 ps
     - not read

An aggressor that case analysis holds in every mode, such as the ``scan_en`` buffers, has no slew and never
switches in use. The drive of a ``buf_1`` at the slow corner is about 4.3 kohm of delay per pF, that of a ``buf_8`` 0.54 and a
``buf_16`` 0.27 (the kit's Liberty). A ``buf_1`` holding 30 to 40 fF of coupling to clock nets of 20 to
50 ps slew cannot pull the glitch back within its width, so ``net217`` and ``clk_reset_net_1422`` are real
risks. ``net7887`` has 7% of coupling, and the pad nets and ``rst_n`` none at all, yet they read 0.70 to
0.83.

What the estimate takes for the holding driver was found by giving the input ports a drive in a trial.
With no drive stated it takes a weak one. ``set_drive 1.0`` (kohm) on ``rst_n``, ``test_mode``, ``scan_en`` and
``spi_cs_n`` gave 0.79 for ``_000975_``, and ``set_drive 0`` flagged no net at all, the ``clk`` reset tree
included. The estimate follows the holding driver back through the pads, buffers and the bypass multiplexer
to the port. So the pad nets and ``rst_n`` read the board's driver, which the constraints of 1.0 do not state.
The board's drivers are now stated in ``eco/board.sdc``, as the integration notes ask of the board: the two
test inputs strapped to ground, ``rst_n`` and ``spi_cs_n`` at 50 ohm. With them the release layout still had
25 nets flagged, worst ``net7887`` at 0.74: the ``test_mode`` buffers and the ``clk`` reset tree.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - mend, on the routed database of 1.0
     - flagged, 1.0's constraints
     - worst
     - flagged, board drivers
   * - none (release 1.0)
     - 30
     - 0.83
     - 25
   * - three times the spacing on all 3,349 nets at risk, routed again
     - 30
     - 0.81
     - not read
   * - three times the spacing and Metal3 to Metal5 on the 953 nets at risk of 100 um or more
     - 28
     - 0.83
     - not read
   * - ``buf_4`` for buffers of nets at risk of 200 um or more and behind the pads, moved by legalization
     - 8
     - 0.73
     - 3, the trunk, 0.65
   * - the ECO of ``4eb2420``: as above in place, ``buf_16`` on the trunk, drive 2 for gates and inverters
     - 5, all pad nets
     - 0.73
     - 0

The first two rows were trial runs of an earlier form of the ECO script, which put a non-default rule of
three times the spacing on the nets and routed them again. Wires alone left the estimate where it was, so
the ECO changes cells, as the record of each kind below gives. That form of the script is not kept. The
fourth row let the detailed placer legalize the resized buffers, which moved 34 of them. The ECO keeps every
cell in place instead, and a cell without room keeps its size. Only the three trunk buffers of the ``clk``
reset tree move, since no ``buf_16`` fitted where they stood and they drive the longest nets.

The ECO
-------

``make eco_noise`` reads ``build/eisack/final.odb`` and writes ``build/eisack_eco1``:

.. code-block:: text

   Noise ECO: 211 cells resized, 3 of them moved
   Noise ECO: 32 cells kept their size for want of room: rebuffer5595 rebuffer5596 ...
   Noise ECO: 238 nets routed again
   Noise ECO detailed route: 0 violations left

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - change
     - cells
     - reason
   * - ``buf_1`` or ``buf_2`` to ``buf_4``
     - 192
     - drives a net at risk of 200 um or more, or is the first buffer behind a pad
   * - ``buf_1`` to ``buf_2``
     - 2
     - as above, where only ``buf_2`` fitted
   * - ``buf_8`` to ``buf_16``, moved by 5.8, 13.4 and 20.2 um
     - 3
     - drives a trunk net of the ``clk`` reset tree, 2.0 to 2.3 mm long
   * - ``inv_1`` to ``inv_2``
     - 13
     - drives a ``scan_en`` net of 200 um or more
   * - ``and2_1`` to ``and2_2``
     - 1
     - the AND of ``test_mode`` and ``scan_en``, 614 um to the scan output multiplexers

The 32 cells that kept their size had no room in their rows. With the board drivers none of their nets is
flagged, but one of them, ``load_slew9275``, drives ``net9275`` between the bypass multiplexer and the root of
the ``clk`` reset tree: a ``buf_2`` on 202 um with 83% of its capacitance coupled. No figure of it below the
warning level is known.

Sign-off, partial run on the ECO's layout (``signoff run signoff/eisack_eco1.toml --only
frozen,slack,electrical,placement,routing,antenna``): placement, antenna, electrical, slack and routing
passed (no router violation). Frozen passed on ports, logic, clock trees, placement, pins, pin order and
outline, and failed on one ``except`` entry, ``FILLER_*``, that matched no change, since the frozen check
does not count fill. The entry was removed. Its figures: 0 cells added or removed, 211 resized, 3 moved, 531
nets routed again. Utilization went from 56.17% to 56.22%.

Slack in ns, sign-off against run H of release 1.0:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, run H
     - setup, ECO
     - hold, run H
     - hold, ECO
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

The noise check on the ECO's layout:

.. code-block:: text

   NOISE ESTIMATE 0 net(s) flagged, worst - at 0 of the supply
   NOISE PASS: the estimate flags no net ahead of a set or reset pin

and on the release layout, with the same board drivers:

.. code-block:: text

   NOISE FAIL 25 net(s) flagged, worst net7887 at 0.74 of the supply

Open
----

- The target is 0.40 of the supply. The estimate gives no figure below its warning level, so the check
  shows every net ahead of a set or reset pin below about 0.62, not below 0.40 (``signoff/pending``).
- The estimate does not look at scan enables. The ``scan_en`` nets were strengthened by the same rules, but
  no figure of theirs was read.
- Without the board drivers, the ECO's layout still has the two pad nets, the net behind each and ``rst_n``
  flagged, at 0.73, 0.72 and 0.70.
- The whole sign-off run of the ECO's configuration is recorded with release 1.1.
