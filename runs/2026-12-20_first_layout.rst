First layouts to GDS
====================

The flow took commit ``30766e7`` from synthesis to a filled and sealed GDS in about 13 minutes on eight
threads, and commit ``cd1e6ea`` again after the core was resized. Figures are the flow's own, at the slow
corner with estimated or extracted wires.

.. list-table::
   :header-rows: 1

   * - commit
     - core (um)
     - stage
     - utilization
     - setup WNS
     - hold WNS
     - global route
     - router violations
   * - ``30766e7``
     - 1569.60 x 2097.90
     - detailed route
     - 53.1%
     - +0.42 ns
     - +0.07 ns
     - 18 edges over the adjusted capacity, all with free tracks
     - 0
   * - ``cd1e6ea``
     - 1524.48 x 2033.64
     - detailed route
     - 56.4%
     - +0.44 ns
     - +0.07 ns
     - 21 edges over the adjusted capacity, all with free tracks
     - 0
   * - ``be0975a``
     - 1524.48 x 2033.64
     - detailed route
     - 56.3%
     - +0.61 ns
     - +0.06 ns
     - 25 edges over the adjusted capacity, all with free tracks
     - 0

The first core was sized from an early count and routed at 53.1%, below the 56% of the requirements. Its
design area (cells and SRAMs) was 1.742 mm2, so the core was cut to 3.10 mm2 at the same 3:4 shape, which
routed at 56.4% with more setup margin than before, since the shorter wires outweighed the crowding. Placed
timing at global placement was -0.16 ns before the clock tree, within the 5% of the period allowed for the
trial netlist, and the repairs after the tree closed it.

Two faults of the flow showed only at sign-off:

- The clock tree gave each SRAM's leaf buffer the same name as its net. The netlist that sign-off writes from
  the layout then failed to load ("Cannot add cell sram_clock_1 because a signal with the same name was
  already created"). The buffers are now ``sram_clock_buffer_N``.
- The pad ring left two pins on every signal port, one on the pad cell's pin and one on the bond pad, both
  on TopMetal2. The router's check refused them ("DRT-0302 Unsupported multiple pins on bterm clk"), and the
  routing check counted 43 signal nets above Metal5. Each signal port now keeps one pin, on Metal5 over its
  bond pad, where the bond pad carries that metal too.
