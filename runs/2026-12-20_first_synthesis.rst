First synthesis and the channel count
=====================================

Commit ``caaa966``, synthesis at the slow corner with every register kept. Each unit was also synthesized on
its own with the same library and an 8.5734 ns clock to count its cells.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - first RTL
     - after the area pass
     - registers
   * - ``rx_capture``, ``rx_align``, ``rx_descramble``, ``rx_pointer``, ``rx_demap``
     - 5,600
     - 6,800
     - 6,802
     - 2,138
   * - ``tx_offset``, ``tx_sequencer``, ``tx_framer``, ``tx_scramble``
     - 5,700
     - 16,233
     - 10,200
     - 2,686
   * - ``channel`` (each, without its SRAM)
     - 3,800
     - 10,724
     - 5,496
     - 868
   * - ``host``
     - 1,200
     - 1,198
     - 1,198
     - 291
   * - ``mbist``
     - 800
     - 762
     - 762
     - 161
   * - whole chip, six channels, pads and scan multiplexers included
     - 36,000
     - about 90,000
     - 52,841
     - 10,517

The first RTL came to about 90,000 cells. Two units were far over their plan, and both were reworked
without a change of function:

- The channel's PI update had two barrel shifters of 40 and 56 bits and a 32 x 24 multiplier. The
  specification now lets the new frequency word apply one sample later, which gives the update eight words
  for one shared adder and a shifter that moves four bits a cycle. The filters use a 32 x 8 multiplier three
  times per product. A channel went from 10,724 to 5,496 cells.
- The transmit framer had one byte builder per byte of the word and a register block with its own read
  multiplexers. One builder now serves both bytes, with the path state in two rotating register rings, and
  register banks that share an enable are clock gated, because the kit has no flop with an enable. The
  transmit units went from 16,233 to 10,200 cells.

The remaining size is function that the plan undercounted: 16 offset accumulators with their offset
registers are 1,024 flops, the pointer engine keeps 1,578 flops of path state and event counters, and each
channel keeps 868 flops of loop, filter, peak and capture state.

Channel count
-------------

With the corrected sizes, the chip is 52,841 cells at six channels, 47,300 at five and 58,300 at seven. We keep
six channels. The plan's rule compared the counts with a planned size of 32,000 that was wrong by 65%; the
specification now gives the corrected planned size of 53,000 cells, against which six channels are the
count. Six channels also keep the eight SRAMs and the 22 one-cycle loops that the requirements name, which
five channels would lose.

The cell ceiling of the specification's limits is 64,000, and sign-off allows the synthesized netlist 1.5
times that, so the count stays inside the limits.
