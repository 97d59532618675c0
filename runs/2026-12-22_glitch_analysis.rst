Glitch analysis of releases 1.0 and 1.2
=======================================

The noise target of the specification, 0.40 of the supply at the pins behind the asynchronous resets, the
test controls and the clocks, had no measured figure. The router's coupling estimate gives no figure below its
warning level (its lowest was 0.62), does not look at scan enables, and no check read the clock nets. The
glitch analysis (specification, Glitch analysis) measures it on the extracted wires with the kit's transistor
models. We ran ``make glitch`` on the final layouts of release 1.2 (``build/eisack_eco2``, the database of run
K) and of release 1.0 (``build/eisack``), and ``make glitch_compare`` on 1.0, with the scripts of commit
``304b1d3`` and the group labels of the release commit. Each layout took about two minutes for both corners.
Run L, the release run of 1.3, gave the same figures and tables line for line.

Result
------

Every net of both layouts lies below 0.40 of the supply at both corners, so no ECO is needed.

.. code-block:: text

   slow corner: 6138 nets analyzed, 5994 passed by bound, 144 simulated (388 cases)
     untimed aggressors 0, unmapped couplings 0, largest glitch 0.210, passed on by a driver at most 0.0002 of the supply
   GLITCH PASS slow: 0 net(s) over 0.4 of the supply
   fast corner: 6138 nets analyzed, 6038 passed by bound, 100 simulated (264 cases)
   GLITCH PASS fast: 0 net(s) over 0.4 of the supply

By group, release 1.2. The bound is the closed-form figure, the peak the simulated one, both as a share of the
supply; the width is at half the peak.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 30

   * - group
     - nets
     - simulated slow / fast
     - worst bound slow / fast
     - worst peak slow
     - worst peak fast
     - worst net, slow corner
   * - ``scan_en`` pad and tree
     - 1,819
     - 92 / 68
     - 0.655 / 0.585
     - 0.210, 0.30 ns
     - 0.197, 0.11 ns
     - ``net5520``, ``inv_1``
   * - ``clk`` reset tree
     - 1,438
     - 50 / 29
     - 0.385 / 0.344
     - 0.118, 0.19 ns
     - 0.105, 0.08 ns
     - ``clk_reset_net_673``, ``buf_1``
   * - ``rx_clk`` reset tree
     - 29
     - 0 / 0
     - 0.182 / 0.144
     - \-
     - \-
     -
   * - ``rst_n`` pad
     - 32
     - 0 / 0
     - 0.134 / 0.111
     - \-
     - \-
     -
   * - ``spi_cs_n`` pad
     - 40
     - 0 / 0
     - 0.165 / 0.141
     - \-
     - \-
     -
   * - ``test_mode`` pad and tree
     - 13
     - 0 / 0
     - 0.109 / 0.098
     - \-
     - \-
     -
   * - ``clk`` tree
     - 2,686
     - 2 / 3
     - 0.226 / 0.216
     - 0.121, 0.12 ns
     - 0.102, 0.05 ns
     - ``clknet_0__000899_``
   * - ``rx_clk``, ``spi_sclk``, ``tx_clk`` trees
     - 47, 33, 1
     - 0 / 0
     - 0.051, 0.083, 0.002
     - \-
     - \-
     -

The worst net, ``net5520``, is a ``scan_en`` net behind an ``inv_1`` (4.2 kohm holding at the slow corner) on
202 ohm of wire, with 45% of its 68 fF coupled. Its largest aggressors are ``_043342_`` (5.1 fF, 159 ps slew),
``_009949_`` (2.3 fF, 72 ps) and ``_041956_`` (3.5 fF, 214 ps), in ``func`` with the net held high. No
simulated peak exceeded its bound.

Release 1.0 gave the same picture. Its worst peak is 0.209 at the slow corner on ``net5520`` and 0.202 at the
fast corner on ``net9574``, a ``buf_1`` of the ``scan_en`` tree that the noise ECO later made ``buf_4``. The
``clk`` reset tree reached 0.154 (``clk_reset_net_1430``, ``buf_1``) and the ``test_mode`` buffers 0.130
(``net218``). The noise ECO of 1.1 lowered the bounds of the nets that it strengthened, ``clk_reset_net_1430``
from 0.640 to 0.124 at the slow corner, but the worst net of both layouts is one that it did not touch.

Beside the router's estimate
----------------------------

``make glitch_compare`` reads the estimate on the layout of 1.0 under that release's constraints alone, as the
noise ECO's record did. It flagged the same 30 nets, worst ``_000975_`` at 0.83. The flagged nets that have no
figure of their own are simulated for the table alone. Excerpt of ``build/eisack/glitch/compare.txt`` (the
ranks are among the 6,138 victims by bound, and among the simulated ones by peak):

.. code-block:: text

   net                    estimate  slow bound  rank  slow peak  rank  fast bound  rank  fast peak  rank
   _000975_                   0.83       0.000  5962      0.000     -       0.000  5962      0.000     -
   _000976_                   0.79       0.000  5974      0.000     -       0.000  5974      0.000     -
   net7887                    0.74       0.002  5915      0.001     -       0.002  5901      0.001     -
   net217                     0.70       0.264    51      0.116    45       0.225    49      0.109    32
   rst_n                      0.70    not a victim: outside the core
   net218                     0.68       0.226   114      0.130    24       0.207    70      0.126    21
   clk_reset_net_1422         0.66       0.566     4      0.104    61       0.472     5      0.097    46
   clk_reset_net_1433         0.66       0.321    22      0.103    65       0.434     6      0.117    25
   clk_reset_net_1430         0.65       0.640     2      0.154    10       0.544     3      0.144     8
   clk_reset_net_1413         0.65       0.499     6      0.118    39       0.422     7      0.109    33
   net219                     0.65       0.158   476      0.075     -       0.135   426      0.068     -
   clk_reset_net_1424         0.63       0.110  1304      0.053     -       0.121   604      0.057     -
   clk_reset_net_1423         0.62       0.201   183      0.078   168       0.176   150      0.073     -

The analysis finds what the estimate found. Of the 25 flagged nets that are victims, 13 are among the 100
worst by bound at the slow corner and 16 at the fast corner, and the three worst reset tree nets by bound
(``clk_reset_net_1430``, ``1422`` and ``1413``) were all flagged. The two part in three places:

- The pad nets ``_000975_`` and ``_000976_`` and ``net7887`` have almost no coupling. The estimate follows the
  holding driver back to the port and, without a board driver, takes a weak one. The analysis holds these
  nets with the pad's own level shifter (779 and 1,038 ohm at the slow corner), which the board cannot weaken.
  ``rst_n`` is the board side of its pad, which no core pin receives.
- For the reset tree nets the estimate's figures, 0.62 to 0.66, lie near the closed-form bound, 0.11 to 0.64,
  which is the same product of holding resistance, coupling and slew. The simulated peaks are 0.05 to 0.15.
  The aggressors' ramps (20 to 60 ps at the fast corner) are short against the time constant of a ``buf_1``
  on 60 to 90 fF (about 0.1 ns), so the glitch is set by the share of coupled capacitance (18% to 27% on
  these nets) more than by the slew.
- The estimate does not rank the ``scan_en`` tree at all. It holds the two worst nets of both layouts.

Failing cases
-------------

``make glitch_fails`` raises the five coupling capacitors between ``net5520`` and ``_043342_`` fifteen
times (4.0 to 60.5 fF) in a copy of the fast corner's parasitics:

.. code-block:: text

   5 coupling capacitor(s) between net5520 and _043342_ raised by 15
   peak 0.508 width 0.197 ns bound 1.622 net5520 (sg13g2_inv_1, func, level 1) ...
   GLITCH FAIL fast: 1 net(s) over 0.4 of the supply

A copy of the fast corner's parasitics without ``net5520``'s section, run by hand, stopped with ``GLITCH
FAIL: 1 victim nets are missing from the parasitics, net5520 first`` and exit 2.

Not done
--------

- No simulation was made to fail to converge, so that path of the check was not seen to fail.
- The aggressors are ideal ramps with the fastest slew at their drivers, and their own wires are left out.
  This overstates their edge at the victim.
- The clock pins' gain points were simulated afterwards (``make receiver_glitch``, specification, Tolerated
  glitch): 0.42 to 0.44, above the 0.40 to which the clock nets are held. Their worst peak is 0.121.
- The corner parasitics scale the capacitance of one extraction (1.12 and 0.88), as sign-off's corner
  files do, and keep its resistance.
