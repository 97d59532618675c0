Release 1.10: a TU-3 change made once in the receiver
=====================================================

Release 1.10 mends one fault of the receiver. A new AU-4 pointer can start the VC-4 again after a TU-3's H2,
so that the TU-3's H3, or the byte after it, passes a second time without the H2. The receiver made the
frame's increment or decrement again at each such pass. The mend changes ``rtl/rx_pointer.sv`` alone, so the
chip is laid out again from synthesis, with the noise, capture, decap, spare and ring ECOs run again on the
new database. Run U, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of the release commit
``8025427``, printed ``SIGNOFF PASS``, and every own check passed with its failing case but the spare check.

The fault
---------

Take the AU-4 of group 1 at 595, so that its VC-4 starts in row 0 and TU-3 7 sends its H1, H2 and H3 in rows 0
to 2, ahead of the AU-4's pointer in row 3. A decrement of TU-3 7 goes out in those rows, with the container
byte before position 0 in the H3. If the AU-4 then sends a new pointer (621) in row 3, the new VC-4 starts at
its byte 486, and the TU-3's H3 (byte 525) passes again 39 bytes later, without its H2. The transmitter sends
that H3 as zero and the byte after it as data, as the specification's Pointers section asks ("A change is made
once"). The receiver of 1.9 took the repeated H3 as data again, so the tributary received one container byte
more than was sent. After an increment it took the byte after H3 as stuff again wherever that byte passed a
second time, and one container byte was lost. Either way a channel on the tributary measured a phase step of
about 7.3 UI that was never sent. The chip's own line looped back shows it.

The cause was the receiver's data decision for a TU-3, which took the H3 as data whenever the path's action of
the frame was a decrement, and the byte after H3 as stuff whenever it was an increment. The action is written
only when an H2 is interpreted, so an H3 or a byte after H3 that passed again without its H2 acted again. Where
the H2 came again as well, its second interpretation cleared the action, which is why the cases of release 1.8
passed.

Fix
---

The receiver now makes each change once, as the transmitter does. An H3 takes a decrement's data only while
the tributary's window is open, from the interpretation of its H2 to the first H3 after it. A new flag per
tributary is written at every H3, set where that H3 made an increment and clear otherwise, and the next byte
after H3 clears it. That byte is stuff only while the flag is set, so an H3 brought again also cancels a stuff
byte still to come. The fix adds 12 flops.

Test
----

The bench run ``h2_cuts`` gains five receive cases on the chip's own line looped back. In frame 10 the AU-4 of
group 3 goes from 560 to 607, and TU-3 14 sends the byte after its H3 again, without the H3, after an
increment. In frame 14 the AU-4 of groups 1 and 3 go from 606 and 607 to 608. TU-3 7 and 8 send their H3 and
the byte after it again after an increment and a decrement, and TU-3 13 and 15 their H3 again, before that
byte, after an increment and a decrement. A channel on each TU-3 must give the model's peaks bit for bit, and
each case must show once on the line in its frame. The model now makes a TU-3's change at the first H3 after
its H2 in all three roles, and sends a stuff byte once. Before, its line and its receiver rules took the
byte after H3 brought again as stuff, as the chip did, and its transmitter rules failed the chip's correct
line there. The model's self check in the ``spi`` run builds the cases in all four groups and counts the bits
that the built line carries in them. The run takes 216,227 cycles, against 171,919, and the bench 1,287,917.

On the RTL of release 1.9 the run fails on all five channels and on nothing else:

.. code-block:: text

   BENCH FAIL h2_cuts: channel 0 on the DS3 in TU-3 14 (increment, then the byte after its H3 again without the
   H3) peaks 002ef8dd 0014b2ab 0002caa7 ffff19e3, the model gives 0038fd27 0016f678 00036105 ffff1ac4
   BENCH FAIL h2_cuts: channel 1 on the DS3 in TU-3 8 (decrement, then its H3 and the byte after it again)
   peaks 00018a3b fffd11cf 000172f7 ffff2b42, the model gives fff9eda2 fff7a019 0000d470 ffff1e58
   BENCH FAIL h2_cuts: channel 2 on the DS3 in TU-3 7 (increment, then its H3 and the byte after it again) ...
   BENCH FAIL h2_cuts: channel 3 on the DS3 in TU-3 15 (decrement, then its H3 again before the byte after it) ...
   BENCH FAIL h2_cuts: channel 4 on the DS3 in TU-3 13 (increment, then its H3 again before the byte after it) ...
   BENCH FAIL h2_cuts: 5 errors, 0 line errors

With the mend all twelve runs pass in Verilator. The transmitter rules pass on the chip's line with the
model's new rule, and with the model's old rule they failed the line (``increment stuff of path 7 is 72``).
The check that each case shows once fails where group 3 starts from 606 instead of 607 in a scratch copy of
the bench (``TU-3 14 sent its H3 or the byte after it again 0 times in frame 10``).

Release run U
-------------

Run U is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of ``8025427`` beside the specification's
locked limits, with an empty build folder. It started at 00:52 and ended after 82 minutes with exit 2, on the
spare check alone. The rule decks took 2,987 s. The test command of the README ran beside it for 9 minutes on a
clone of the same commit, with an empty home folder, and passed 20 of 20 steps. Before the release run, a
working build of the same RTL gave the same GDS (SHA-256
``e850b0bbec281832c5c4c75a543c834d950b0b2a76ea9795d868e8bc17f8df64``), and sign-off's ``slack`` and
``electrical`` groups passed on it.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  frozen       19 of 19 items passed, 278 s
   PASS  lvs          26 of 26 items passed, 2125 s
   PASS  drc          3 of 3 items passed, 2987 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS eisack_eco5: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run T, release 1.9
     - run U, release 1.10
   * - synthesized cells
     - 53,750
     - 53,895
   * - setup slack, worst (slow corner)
     - +0.387 ns, channel 3 filter step into the register read data
     - +0.472 ns, channel 4 frequency word into its NCO phase
   * - hold slack, worst (fast corner)
     - +0.089 ns, register write data into the low pattern SRAM
     - +0.087 ns, channel 2 low-pass into its capture SRAM
   * - utilization (before the spares)
     - 56.487% (56.416%)
     - 56.485% (56.415%)
   * - power under the virus
     - 60.662 mW
     - 60.401 mW
   * - static drop, VDD and VSS
     - 2.61, 1.79 mV
     - 2.74, 2.18 mV
   * - drop at the worst clock cell
     - 4.1 mV
     - 4.4 mV
   * - RTL check, compare points on random cycles
     - 182
     - 185
   * - mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - registers beyond 150 um of a spare cluster
     - 1,623 of 2,951
     - 1,586 of 2,963
   * - logic cells beyond 300 um of a spare cluster
     - 23,179 of 63,369
     - 26,107 of 63,466

The four surviving mutants are those of run T. The XOR of the streams before and after the ring ECO finds
the same three layers as in run T: TopVia2 (133/0), TopMetal2 (134/0) and the TopMetal2 fill (134/22).

Own checks
----------

Passed in run U, each with its failing case: the TopMetal2 space beside wide lines, clock-cell drop 4.4 mV,
reset from X on the RTL and the synthesized netlist, floorplan rules on the placed and the routed chip, BIST
replay, scan shift on 16 chains, the decap check (81,164 decaps), the noise check (no flagged net, and 15 on
the chip's own layout in its failing case), the replay of 5,074 patterns at 98.83% test coverage and the flush
sample, the bench in four states (12 of 12 runs, ``h2_cuts`` with its new cases in 216,227 cycles), the glitch
analysis (6,251 nets, largest simulated glitch 0.248 of the supply at the slow corner and 0.234 at the fast)
and the droop analysis (3.228 nF, first droop 21.6 mV at 3 nH before and after the ring ECO). The SPI
registers meet every recovery check with +5.058 ns or more at the slow corner, and ``spi_cs_n`` its removal
with +0.682 ns at the fast corner. The noise ECO left 32 drivers at their size for want of room, none of them
on a net that the router's estimate flags. The spare check failed as in run T, with this layout's figures:

.. code-block:: text

   SPARE CHECK FAIL: 1586 registers of the loops and the receive units lie beyond 150.0 um of every cluster
   SPARE CHECK FAIL: 26107 logic cells lie beyond 300.0 um of every cluster

Not done
--------

- The cases use DS3 tributaries only and compare channels by their peaks.
- Two alignments are tried only by the model's self check, not on the chip: the byte after H3 sent again
  without the H3 where no later byte of the TU-3 passed before the move, and a decrement whose byte after H3
  comes again without its H3, which the receiver of 1.9 already handled.
- Where a new AU-4 pointer skips a TU-3's H3 after its H2, the model makes the change at the byte after H3.
  No run tries that alignment.
- ``h2_cuts`` was not run with the index checks.
