Power grid from its IR map
==========================

The specification said that the strap width and pitch follow from the first power figure and the IR map,
but the repository held neither the derivation nor a map. The derivation is now in the specification (Power
grid and IR budget), from the sign-off reports of run F, and the maps and the split of the drop are build
products of every sign-off run (``make handoff_reports``).

Method
------

- ``scripts/ir_map.py`` draws the static drop at each cell's Metal1 pin from sign-off's voltage files, with
  the SRAMs, the 16 offset accumulators and the six NCOs outlined by the instance names of their registers,
  the supply pads and the worst point.
- ``scripts/ir_split.py`` divides the drop at the worst cell of each rail between the pads and the core
  ring, the TopMetal straps, the via stack down to Metal1 and the Metal1 rail. The voltage files give the
  cell pins alone, so the split reads the map under the stacks at both ends of the feeding strap and under
  the stack of the worst cell's rail, and takes the stack's drop as its current times a resistance fitted
  over about 1,500 pairs of neighbouring stacks.
- ``scripts/route_usage.tcl`` reads the global routing grid of the ``global_route`` database and compares
  the track use of Metal2 to Metal4 over the loops, below the TopMetal1 straps and in the whole core.

Results
-------

Drop at the virus current, against 17.28 mV (1.6%) at the virus current, or 21.6 mV (2%) at 1.25 times it.

.. list-table::
   :header-rows: 1

   * - figure
     - run F
     - release layout, partial run
   * - VDD worst drop
     - 2.12 mV (0.20%)
     - 2.22 mV (0.21%)
   * - VSS worst drop
     - 1.83 mV (0.17%)
     - 1.88 mV (0.17%)
   * - pads and core ring, VDD / VSS
     - 80% / 76%
     - 77% / 74%
   * - TopMetal straps, VDD / VSS
     - 11% / 13%
     - 10% / 10%
   * - via stack, VDD / VSS
     - 8% / 10%
     - 4% / 9%
   * - Metal1 rail, VDD / VSS
     - 2% / 1%
     - 9% / 6%
   * - worst clock cell, VDD and VSS added
     - 3.9 mV
     - 4.0 mV
   * - Metal2 / Metal3 / Metal4 track use over the 22 loops
     - 84.2% / 71.1% / 54.0%
     - 84.7% / 71.5% / 55.4%
   * - the same in the whole core
     - 82.4% / 67.5% / 50.2%
     - 82.7% / 67.7% / 51.3%

On the release layout the split gives the Metal1 rail a larger share (202 uV on VDD, although the worst VDD
cell stands 15 um from its stack), which was not examined further. The ring's share stays about the same. The
drop follows the distance from the pads in both
layouts, highest in the middle of the core and north-east of it, where the offset accumulators stand. The
loops show no hot spot of their own: their registers see within 0.04 mV of the worst cell (run F).

.. image:: eisack_vdd_drop.png
   :width: 300
   :alt: static drop on VDD at the virus current

.. image:: eisack_vss_drop.png
   :width: 300
   :alt: static drop on VSS at the virus current

The pictures are the drop maps of the partial run on the release layout, which run G's equal.

Decision
--------

The grid stays: 6 um TopMetal straps on an 80.64 um pitch, Metal5 straps of 2.6 um on 20.16 um over the
SRAMs. Three quarters of the drop lie in the pads and the ring, which the pitch does not touch, and the
stacks take about 4 points of the Metal2 tracks and 11 of the Metal4 tracks in the core, which the routing
does not need. The specification gives the reasons in full, with the scaling of a sparser pitch, which no
run checked.

The track use on the release layout comes from ``make route_usage`` on its global routes. Not done: no layout
with another pitch was built.
