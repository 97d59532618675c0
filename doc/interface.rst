Eisack-PJA interface
====================

Eisack-PJA is controlled over SPI and exchanges an OC-12/STM-4 line with the board as 16-bit words.
This note gives everything that is seen at the pins and in the registers: the ports, the SPI frame, the
address map, every register, the formats of the pattern and capture memories, the interrupt sources, the
resets, and the outcome wherever two requests can meet on one address or resource.
The line format and the measurement arithmetic are in the specification (`Eisack-PJA specification`).

Ports
-----

All signal pads are 3.3 V I/O cells of the kit. Inputs use the plain input pad, the transmit outputs the
30 mA output pad and the other outputs the 16 mA output pad.

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 12 60

   * - port
     - dir
     - width
     - timed by
     - function (and use in shift mode)
   * - ``clk``
     - in
     - 1
     - \-
     - core clock, 116.64 MHz (8.5734 ns). Scan clock at 20 MHz in shift mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low. Asserts asynchronously, released through a synchronizer in each domain.
       Drives every flop reset directly in test mode.
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, active high level: OR of the enabled bits of ``IRQ_STATUS``.
   * - ``rx_clk``
     - in
     - 1
     - \-
     - receive forwarded clock, 38.88 MHz, asynchronous to ``clk``.
   * - ``rx_data``
     - in
     - 16
     - ``rx_clk``
     - receive line words, sampled on the rising edge of ``rx_clk``. Bit 15 is the first bit on the line.
       Scan input of chain ``i`` on ``rx_data[i]``.
   * - ``tx_clk``
     - out
     - 1
     - \-
     - transmit forwarded clock, ``clk`` divided by 3, high for one ``clk`` cycle in three.
   * - ``tx_data``
     - out
     - 16
     - ``tx_clk``
     - transmit line words. Bit 15 is the first bit on the line. A word changes one ``clk`` cycle after the
       rising edge of ``tx_clk`` and is stable for the board's capture at the next rising edge.
       Scan output of chain ``i`` on ``tx_data[i]``.
   * - ``spi_sclk``
     - in
     - 1
     - \-
     - SPI clock, mode 0 (idle low), up to 10 MHz, asynchronous to ``clk``.
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sclk``
     - SPI select, active low. High holds the SPI bit counter in reset.
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``
     - SPI data to the chip, sampled on the rising edge.
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``
     - SPI data from the chip, changed on the falling edge. Low when no read data is being shifted.
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable. It switches every scan flop to its chain and opens every clock gate, whatever
       ``test_mode`` is, so it must be low outside shift mode.
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode. Puts the ``rx_clk`` and ``spi_sclk`` domains on ``clk`` and lets ``rst_n`` drive all
       resets. With ``scan_en`` low, ``tx_data`` still carries the transmit line. Must be low in functional
       use.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - use
   * - ``func``
     - 0
     - 0
     - 8.5734 ns
     - normal operation
   * - ``bist``
     - 0
     - 0
     - 8.5734 ns
     - memory BIST running, started and read over SPI (see `Memory BIST`_)
   * - ``shift``
     - 1
     - 1
     - 50 ns
     - scan shift through 16 chains from ``rx_data[i]`` to ``tx_data[i]``

SPI frame
---------

A frame starts when ``spi_cs_n`` falls and ends when it rises. Bits are sent most significant bit first.
The chip samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and changes ``spi_miso`` on the falling edge.

.. list-table::
   :header-rows: 1

   * - frame
     - bits 1 to 8
     - bits 9 to 24
     - bits 25 to 32
     - bits 33 to 56
     - bits 57 to 64
   * - write
     - command ``0x02``
     - word address
     - data bits 31 to 24
     - data bits 23 to 0
     - \-
   * - read
     - command ``0x03``
     - word address
     - dummy byte (``spi_mosi`` ignored)
     - read data bits 31 to 8 on ``spi_miso``
     - read data bits 7 to 0 on ``spi_miso``

- A write is issued after the 56th rising edge. A frame that ends earlier issues nothing.
- A read is issued after the 24th rising edge. Its data is shifted out from the falling edge after the
  32nd rising edge, so the host samples data bit 31 on the 33rd rising edge. The dummy byte gives the
  chip 8 ``spi_sclk`` periods (800 ns at 10 MHz) to complete the access.
- Any other command byte issues nothing, and ``spi_miso`` stays low for the rest of the frame.
- Bits after the 56th of a write frame or the 64th of a read frame are ignored.
- Every access completes within 40 ``clk`` cycles (343 ns) of the request reaching ``clk``, whatever else
  uses the addressed memory, so a read frame at 10 MHz always returns the data of its own access.
- Frames follow each other with ``spi_cs_n`` high for at least 100 ns. A frame that starts before the
  previous write has completed is still accepted, because the write completes within 40 ``clk`` cycles,
  while the next request can reach ``clk`` no earlier than 24 ``spi_sclk`` periods later.

Address map
-----------

Addresses are 16-bit word addresses. Each word is 32 bits. A read of an address that is not listed returns
zero, and a write to it is ignored. Reserved bits read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - range
     - contents
   * - ``0x0000`` to ``0x000F``
     - global registers
   * - ``0x0100`` to ``0x013F``
     - receive registers
   * - ``0x0200`` to ``0x024F``
     - transmit registers
   * - ``0x0400 + 0x40*i`` to ``0x0400 + 0x40*i + 0x1F``
     - channel ``i`` registers, ``i`` from 0 to ``NUM_CHANNELS - 1``
   * - ``0x0800`` to ``0x0803``
     - memory BIST registers
   * - ``0x1000`` to ``0x10FF``
     - high-order pattern memory (256 words)
   * - ``0x1100`` to ``0x11FF``
     - low-order pattern memory (256 words)
   * - ``0x2000 + 0x200*i`` to ``0x2000 + 0x200*i + 0x1FF``
     - channel ``i`` capture memory (512 words, read only)

Paths and tributaries
---------------------

The line carries four groups ``g`` (0 to 3), one for each STM-1 of the STM-4. Each group is either SDH (one
AU-4 carrying three TU-3) or SONET (three STS-1). Tributary ``t`` (0 to 11) is in group ``g = t / 3`` at
position ``s = t % 3`` (the TU-3 of TUG-3 ``s``, or STS-1 ``s`` of the group). Each tributary is DS3 or E3.

There are 16 paths ``p``. Path ``p = g`` (0 to 3) is the AU-4 of group ``g``, and it is unused in a SONET
group. Path ``p = 4 + t`` is the TU-3 or STS-1 of tributary ``t``.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x0000``
     - ``CHIP_ID``
     - RO
     - see bits
     - [31:16] ``0x5A01``, [7:0] ``NUM_CHANNELS``
   * - ``0x0001``
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for the host
   * - ``0x0002``
     - ``SOFT_RESET``
     - RW
     - 0
     - [0] receive, [1] transmit, [8+i] channel ``i``. A bit at 1 holds that part in reset until it is
       written 0 (see `Resets`_).
   * - ``0x0003``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] loss of signal asserted, [1] loss of frame asserted, [2] a path entered AIS or LOP,
       [3] a justification request was dropped, [4] BIST done, [5] host access to a memory under BIST,
       [6] pattern memory write while its engine runs, [8+i] channel ``i`` capture done
   * - ``0x0004``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bit positions as ``IRQ_STATUS``

A status bit is set by its event and cleared by writing 1 to it. ``irq`` is high while any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` are both 1.

Receive registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x0100``
     - ``RX_CONTROL``
     - RW
     - ``0x1801``
     - [0] descrambler enable, which acts from the next word, also in mid-frame, [15:8] LOF time in frames
       (1 to 255, 0 counts as 1)
   * - ``0x0101``
     - ``RX_STRUCTURE``
     - RW
     - 0
     - [3:0] group ``g`` is SONET when bit ``g`` is 1, [27:16] tributary ``t`` is E3 when bit ``16+t`` is 1
   * - ``0x0102``
     - ``RX_STATUS``
     - RO
     - ``0x2``
     - [0] LOS, [1] OOF, [2] LOF, [19:16] alignment bit offset
   * - ``0x0103``
     - ``RX_STICKY``
     - RW1C
     - 0
     - [0] LOS seen, [1] OOF seen, [2] LOF seen
   * - ``0x0104``
     - ``RX_FRAMES``
     - RO
     - 0
     - [31:0] frames received while in frame
   * - ``0x0110 + p``
     - ``PATH_STATUS[p]``
     - RO
     - 0
     - [9:0] accepted pointer value, [13:12] state (0 NORM, 1 AIS, 2 LOP)
   * - ``0x0120 + p``
     - ``PATH_EVENTS[p]``
     - RO, write clears
     - 0
     - [7:0] increments, [15:8] decrements, [23:16] new data flags, each saturating at 255
   * - ``0x0130``
     - ``PATH_ALARM``
     - RW1C
     - 0
     - [15:0] bit ``p`` is set when path ``p`` enters AIS or LOP

Transmit registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x0200``
     - ``TX_CONTROL``
     - RW
     - ``0x1``
     - [0] scrambler enable, which acts from the next word, also in mid-frame
   * - ``0x0201``
     - ``TX_STRUCTURE``
     - RW
     - 0
     - as ``RX_STRUCTURE``
   * - ``0x0202``
     - ``TX_DROPPED``
     - RW1C
     - 0
     - [15:0] bit ``p`` is set when a justification request of path ``p`` was dropped
   * - ``0x0210 + p``
     - ``TX_OFFSET[p]``
     - RW
     - 0
     - [31:0] signed frequency offset of path ``p``, in units of 2^-32 justification per ``clk`` cycle.
       A write is limited to a magnitude of 73644, and a read returns the offset in effect.
   * - ``0x0220 + p``
     - ``TX_POINTER[p]``
     - RW
     - 522 (AU-4, STS-1), 0 (TU-3)
     - [9:0] read: the pointer now transmitted. Write: the pointer is set to this value with a new data
       flag in the path's next frame. Values above the path's maximum are ignored.
   * - ``0x0230 + p``
     - ``TX_EVENTS[p]``
     - RO, write clears
     - 0
     - [7:0] increments, [15:8] decrements, [23:16] new data flags sent, each saturating at 255
   * - ``0x0240``
     - ``SEQ_HIGH``
     - RW
     - 0
     - high-order engine: [0] run, [15:8] first entry, [23:16] last entry, [27:24] path mask (paths 0 to 3)
   * - ``0x0241``
     - ``SEQ_LOW``
     - RW
     - 0
     - low-order engine: [0] run, [15:8] first entry, [23:16] last entry
   * - ``0x0242``
     - ``SEQ_LOW_MASK``
     - RW
     - 0
     - [11:0] low-order engine path mask (bit ``t`` is path ``4 + t``)
   * - ``0x0243``
     - ``SEQ_STATUS``
     - RO
     - 0
     - [0] high engine running, [1] low engine running, [15:8] high engine entry, [23:16] low engine entry.
       Reads 0 while the transmit reset holds.

The pointer reset value depends on ``TX_STRUCTURE`` only through the path type, so a TU-3 path starts at 0
and an STS-1 path at 522. A path's maximum pointer is 782 (AU-4, STS-1) or 764 (TU-3). In a SONET group
``g``, ``TX_POINTER[g]`` reads 522, and the offset, pattern and host requests of path ``g`` are discarded
without setting ``TX_DROPPED``.

Pattern memory entries
~~~~~~~~~~~~~~~~~~~~~~

Each engine steps through its own pattern memory from the first entry to the last and then starts again at
the first, for as long as its run bit is 1. When the first entry is above the last, the engine steps up
through 255 and on from 0. One entry is one action on every path in the engine's mask.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - action: 0 none, 1 increment, 2 decrement, 3 new pointer (with new data flag)
   * - [29:16]
     - wait: frames from the previous action to this one (0 and 1 both mean the next frame)
   * - [9:0]
     - pointer value for action 3
   * - other bits
     - ignored

The engine counts ``wait`` frame starts, then raises the action as a request on each path of its mask, then
moves to the next entry. The first entry's wait counts frame starts from a few cycles after the run bit is set
or the transmit reset ends, so the frame that begins at the release is not counted. A write of ``SEQ_HIGH`` or
``SEQ_LOW`` while the engine runs does not restart it. The engine goes on from its entry and moves to the new
first entry after it reaches the last.

The patterns of the requirements are written as follows:

- single: one entry with the action, first entry equal to last, and the run bit cleared by the host after
  ``SEQ_STATUS`` shows that the entry has been passed;
- burst: ``n`` entries with wait 4 followed by an entry with action 0 and a long wait;
- periodic: one entry with wait ``T``;
- 87-3: 87 entries with the action and wait ``T`` followed by three entries with action 0 and wait ``T``.

The densest pattern is an increment or decrement at wait 4, the shortest spacing that a path allows.

Justification arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~

Each path has one arbiter in front of its pointer generator. It holds at most one pending request from the
offset accumulator, one from the pattern engine and one pointer write from the host.

- A path acts at most once in four frames: after an increment, decrement or new pointer in frame ``n``, the
  next action can be in frame ``n + 4`` at the earliest. Frames are counted as the path's own H1 bytes pass,
  so a TU-3 whose H1 a new AU-4 pointer brings twice, or not at all, in one line frame counts two frames or
  none there.
- When a path may act, a pending host pointer write goes first, then a pattern request, then an offset
  request.
- A pattern request and an offset request of opposite direction cancel each other as soon as both are
  pending. Both are removed and nothing is sent.
- A new request from a source that still has one pending replaces nothing. It is dropped, and bit ``p`` of
  ``TX_DROPPED`` and bit 3 of ``IRQ_STATUS`` are set.
- A pattern request for a new pointer is never cancelled by an offset request. It removes the offset request
  pending at its arrival without setting ``TX_DROPPED``, and a later offset request waits behind it.

Channel registers
-----------------

Channel ``i`` occupies ``0x0400 + 0x40*i`` onwards. Offsets are given below. The word at which a register
write, a change of hold or a path event reaches a channel is not specified.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - offset
     - name
     - access
     - reset
     - bits
   * - ``0x00``
     - ``CH_CONTROL``
     - RW
     - ``0x0``
     - [0] enable, [4:1] tributary (0 to 11), [6:5] capture source (0 wide band, 1 high band, 2 low-pass,
       3 measured phase), [7] one-shot (0 continuous), [8] arm (write 1 to start a one-shot record, reads 0)
   * - ``0x01``
     - ``CH_GAINS``
     - RW
     - ``0x1F10``
     - [4:0] proportional shift ``kp``, [12:8] integral shift ``ki``
   * - ``0x02``
     - ``CH_DECIMATION``
     - RW
     - 0
     - [8:0] keep one sample in ``D + 1``, counting only samples that are neither held nor settling
   * - ``0x03``
     - ``CH_PRETRIGGER``
     - RW
     - 0
     - [8:0] samples kept before the trigger in a one-shot record
   * - ``0x04``
     - ``CH_TRIGGER``
     - RW
     - ``0x7``
     - trigger events of the channel's path: [0] increment, [1] decrement, [2] new data flag, [3] also those
       of its AU-4, [4] write 1 for an immediate trigger (reads 0)
   * - ``0x05``
     - ``CH_SETTLE``
     - RW
     - 1024
     - [15:0] samples for which peaks and capture stay paused after a hold ends. The value held at the end
       of a hold applies, so a later write takes effect at the next hold end.
   * - ``0x06``
     - ``CH_STATUS``
     - RO
     - ``0x1``
     - [0] hold, which follows the hold rules whether or not the channel is enabled, so it is set after
       reset while the line is OOF, [1] settling, [2] capture running, [3] capture done, [4] triggered,
       [24:16] write address
   * - ``0x07``
     - ``CH_TRIGGER_ADDRESS``
     - RO
     - 0
     - [8:0] write address at the trigger
   * - ``0x08``
     - ``CH_FREQUENCY``
     - RO
     - ``0x0001268E``
     - [31:0] bits 39 to 8 of the NCO frequency word. Until the channel takes its first word after a chip or
       channel reset, it reads bits 39 to 8 of ``Fn`` of its selected tributary's type (``0x0001268E`` DS3,
       ``0x0000E24A`` E3). A channel disabled after it has run reads its last ``F``, or ``Fn + (Q >>> 16)``
       while held.
   * - ``0x09``
     - ``CH_PEAK_CLEAR``
     - WO
     - \-
     - writing any value clears the six peak registers
   * - ``0x10``
     - ``WIDE_MAX``
     - RO
     - see text
     - largest wide-band sample since the peaks were cleared
   * - ``0x11``
     - ``WIDE_MIN``
     - RO
     - see text
     - smallest wide-band sample
   * - ``0x12``
     - ``WIDE_PP``
     - RO
     - 0
     - ``WIDE_MAX - WIDE_MIN``, or 0 if no sample has been taken since the clear
   * - ``0x13``
     - ``HIGH_MAX``
     - RO
     - see text
     - as above, high band
   * - ``0x14``
     - ``HIGH_MIN``
     - RO
     - see text
     - \-
   * - ``0x15``
     - ``HIGH_PP``
     - RO
     - 0
     - \-

Samples and peaks are signed 32-bit values in UI with 16 fractional bits (1 UI reads ``0x00010000``).
After a clear, ``*_MAX`` reads ``0x80000000`` and ``*_MIN`` reads ``0x7FFFFFFF``.

Capture memory
~~~~~~~~~~~~~~

Each kept sample is written as one 32-bit word, the selected capture source in the sample format above.
The write address starts at 0 when the channel is enabled or armed and wraps from 511 to 0. An enable, a
restart or an arm also starts the decimation count again, so the first sample after it that is neither held
nor settling is kept. After a write of ``CH_DECIMATION`` while the channel runs, the phase of the count is not
specified, and the next kept sample comes within ``D + 1`` counted samples (two when ``D`` is written 0).

- Continuous mode: every kept sample is written while the channel is enabled and neither held nor settling.
- One-shot mode: writing arm clears done and triggered and starts writing at address 0. The first trigger
  event after at least ``CH_PRETRIGGER`` samples have been written since the arm is taken, and its write
  address is stored in ``CH_TRIGGER_ADDRESS``. A host trigger written before then is held and taken at that
  point, while a trigger event before then is ignored. After ``512 - CH_PRETRIGGER`` more samples, writing stops and
  done is set, together with bit ``8+i`` of ``IRQ_STATUS``. The record then holds 512 samples in write order,
  the oldest at the write address shown in ``CH_STATUS``.
- A sample counts as written, and takes its address, at its word, although its value reaches the memory up to
  13 cycles later. A trigger that comes with a sample's word is taken before that sample, so the trigger
  address is that sample's. A sample still in the filters when an arm acts is written at its old address.

Memory BIST
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x0800``
     - ``BIST_CONTROL``
     - RW
     - 0
     - [0] start (write 1; reads 0), [15:8] memory mask
   * - ``0x0801``
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [15:8] fail bit per memory, [24:16] first failing address, [28:25] its memory
   * - ``0x0802``
     - ``BIST_CYCLES``
     - RO
     - 0
     - [31:0] ``clk`` cycles of the last run

Memory ``k`` in the mask and fail bits: 0 the high-order pattern memory, 1 the low-order pattern memory,
``2 + i`` the capture memory of channel ``i``. A write with start at 1 while busy is ignored.
The test is March C- with the all-zeros and all-ones words, on every selected memory at once, each over
its own depth (256 or 512 words). A run of a 512-word memory takes about 5,200 ``clk`` cycles (45 us).
The first failing address is that of the first read, in time, that returned a wrong word, and among memories
failing in the same cycle the lowest ``k``.

While a run is busy, the selected memories are taken from their users:

- The pattern engines of a selected pattern memory pause (no entry read, wait counts frozen) and resume
  afterwards.
- A channel whose capture memory is selected writes no samples. Its write address does not advance.
- A host access to a selected memory completes at once. A read returns zero and a write is ignored, and bit 5 of
  ``IRQ_STATUS`` is set. Registers, ``BIST_STATUS`` included, stay accessible.

The test overwrites the memories. Pattern and capture contents are lost.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` low
     - Everything returns to its reset value, registers included. ``tx_clk`` stops low and ``tx_data`` is zero.
       SPI frames are ignored. The first frame may start 1 us after ``rst_n`` rises. The receive side takes
       the words sampled from the third rising edge of ``rx_clk`` after ``rst_n`` rises, behind one zero word,
       and drops those before it.
   * - receive (``SOFT_RESET[0]``)
     - The receive FIFO is emptied and stays empty, alignment returns to OOF, pointer states to NORM with
       pointer 0, and the receive status and event registers to their reset values. Channels see no words and
       are held. ``RX_CONTROL`` and ``RX_STRUCTURE`` keep their values.
   * - transmit (``SOFT_RESET[1]``)
     - From the next launch cycle ``tx_data`` carries zero words. ``tx_clk`` runs on unchanged. Accumulators,
       engine positions, pending requests and ``TX_EVENTS`` are cleared, and transmitted pointers return to
       their reset values. Other transmit registers keep their values. On release the next launched word is
       the first word of a frame.
   * - channel ``i`` (``SOFT_RESET[8+i]``)
     - The channel's DPLL, filters, peaks, capture state and status are cleared. Its registers keep their
       values. Host reads of its capture memory work as usual. On release the channel starts at the next
       word as it does when it is enabled.
   * - ``spi_cs_n`` high
     - The SPI bit counter and command are cleared. A read or write already issued completes.

No port takes a transfer while the logic behind it is in reset. During the receive reset no word enters the
core. During the transmit reset no pattern or offset request is taken. During a channel reset the channel
takes no word and writes no capture sample. While ``spi_cs_n`` is high no bit is shifted.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests that meet
     - outcome
   * - host read and capture write on one capture memory in one cycle
     - The write goes first, the read one cycle later. The read returns the memory after the write.
   * - host write to a pattern memory while its engine runs
     - The write is ignored and bit 6 of ``IRQ_STATUS`` is set. Reads are served, the engine first.
   * - host write of a RW1C register and the hardware setting the same bit in one cycle
     - The bit stays 1.
   * - ``CH_PEAK_CLEAR`` and a sample in one cycle
     - The clear wins and the sample is not counted.
   * - write of ``PATH_EVENTS`` or ``TX_EVENTS`` and an event in one cycle
     - The counter is cleared and the event is lost.
   * - ``TX_POINTER`` write and a pattern or offset request
     - See `Justification arbitration`_.
   * - BIST and functional use of one memory
     - See `Memory BIST`_.
   * - a soft reset and a transfer in flight
     - A register access completes. A line word in the receive FIFO is discarded. A capture sample not yet
       written is discarded. A transmit word already launched is completed by the board's capture.
   * - write of ``CH_CONTROL`` (tributary or enable) while the channel runs
     - Takes effect at the next word. Changing the tributary or enabling restarts the DPLL, filters and
       capture address as a channel reset does, and keeps the peaks.
   * - arm, or a channel restart (enable or new tributary), while a one-shot record runs
     - The record starts again from address 0 with nothing triggered, and stays armed. A trigger in the same
       cycle is not taken.
   * - write of ``RX_STRUCTURE`` or ``TX_STRUCTURE`` while traffic runs
     - Takes effect at the next frame start. A transmit path restarts when its group's type or its
       tributary's DS3/E3 type changes, with its pointer at the reset value, its PRBS at all ones and its
       pending requests removed, and keeps its ``TX_EVENTS``. A receive path restarts when its group's type
       changes, and its ``PATH_EVENTS`` are cleared. A channel whose tributary changes between DS3 and E3
       restarts as for a new tributary, without a hold, when the change takes effect.
