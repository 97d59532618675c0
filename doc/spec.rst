Eisack-PJA specification
========================

Eisack-PJA is the measurement engine of a SONET/SDH bench test set. It transmits an OC-12/STM-4 line whose
path pointers move under a programmed frequency offset and a stored pointer sequence. It receives a line,
interprets every path pointer, demaps twelve DS3 or E3 tributaries, and measures the jitter of up to six of
them at once. The chip is one flat block in IHP SG13G2 with a 61-pad ring, clocked at 116.64 MHz, with about
32,000 standard cells and eight single-port SRAMs.

The pins and registers are given in `Eisack-PJA interface`. This note gives the line format, what each unit
does, and the clocking, floorplan and power grid with the derivation of their sizes.

Line format
-----------

Frame and words
~~~~~~~~~~~~~~~

The line is an STM-4 (STS-12) frame of 9 rows of 1080 bytes, sent every 125 us. Bytes go out row by row,
and each byte most significant bit first. Two bytes make a 16-bit word: byte ``2w`` of the frame is bits
15 to 8 of word ``w`` and byte ``2w + 1`` bits 7 to 0. A frame is 4860 words, one word every three ``clk``
cycles, so a frame is 14,580 ``clk`` cycles.

Byte ``b`` (0 to 1079) of a row belongs to group ``g = b % 4`` and is column ``c = b / 4`` (0 to 269) of that
group's STM-1 (or STS-3). In SONET terms it is in STS-1 ``s = c % 3`` of the group and column ``c / 3`` of that
STS-1. The two bytes of a word always belong to different groups.

Section overhead
~~~~~~~~~~~~~~~~

Bytes 0 to 35 of each row are overhead. Apart from the bytes below, every overhead byte is sent as zero and
ignored on receive.

.. list-table::
   :header-rows: 1

   * - row
     - bytes
     - contents
   * - 0
     - 0 to 11
     - A1 = ``0xF6``
   * - 0
     - 12 to 23
     - A2 = ``0x28``
   * - 0
     - 24 to 35
     - J0 = ``0x01``
   * - 3
     - 0 to 35
     - pointers, see `Pointers`_

Scrambling
~~~~~~~~~~

All bytes except bytes 0 to 35 of row 0 are scrambled by adding (exclusive or) the frame-synchronous sequence
of the polynomial ``1 + x^6 + x^7``. The generator is set to all ones at the first bit of byte 36 of row 0 and
runs over every later bit of the frame, so its first bytes are ``FE 04 18 51 E4 59 D4 FA`` (hex). A word holds
16 consecutive bits of the sequence, the first in bit 15.

Pointers
~~~~~~~~

Each group's row 3 bytes hold the pointers of its paths.

- SDH group ``g``: H1 in byte ``g``, H2 in byte ``12 + g``, and the three H3 bytes in bytes ``24 + g``,
  ``28 + g`` and ``32 + g``. Bytes ``4 + g`` and ``8 + g`` are sent as ``0x93`` and bytes ``16 + g`` and
  ``20 + g`` as ``0xFF``.
- SONET group ``g``, STS-1 ``s``: H1 in byte ``4s + g``, H2 in ``12 + 4s + g``, H3 in ``24 + 4s + g``.

H1 and H2 form a 16-bit word ``NNNN SS I D I D I D I D I D``: the new data flag N (``0110`` normal, ``1001`` new
data), the size bits S (``10`` for AU-4 and TU-3, ``00`` for STS-1, ignored on receive) and the 10-bit pointer
value, whose odd bits from bit 9 are the I bits and the others the D bits. The all-ones word is AIS.

The pointer value gives the position of the first byte of the virtual container in the path's payload area,
whose positions are counted in transmission order from the byte after H3.

.. list-table::
   :header-rows: 1

   * - path
     - payload area
     - container size
     - pointer unit
     - maximum
   * - AU-4
     - rows 0 to 8, group columns 9 to 269, position 0 at row 3 column 9
     - VC-4, 9 x 261 bytes
     - 3 bytes
     - 782
   * - STS-1
     - rows 0 to 8, STS-1 columns 3 to 89, position 0 at row 3 column 3
     - SPE, 9 x 87 bytes
     - 1 byte
     - 782
   * - TU-3
     - TUG-3 rows 0 to 8, columns 1 to 85, position 0 at row 2 column 1
     - VC-3, 9 x 85 bytes
     - 1 byte
     - 764

A pointer sent in frame ``n`` applies from the byte after its H3 to the H3 of frame ``n + 1``. The container
byte at payload position ``x`` has index ``(x - unit * pointer) mod size``. When a new AU-4 pointer moves the
VC-4 after a TU-3's H1 and H2 and before its H3, the TU-3's change of that frame (new pointer, increment or
decrement) applies from its next H2, which may be that H2 brought again, without the H3 byte or the stuff byte
of a justification. Transmitter and receiver follow the same rule. When the move comes after the TU-3's H1 and
before its H2, an increment or decrement of that frame is not made. A new pointer of that frame is sent from
the TU-3's next H1 as a normal pointer with the new value, and the payload follows it from the next H2. A
change is made once. An H2 or H3 that the new VC-4 brings again after the change makes none, so that H3
carries no data and the byte after it does. Such an H2 carries a new pointer's value again, and is otherwise
free.

- Increment: the I bits are inverted in frame ``n``. The ``unit`` bytes after H3 in frame ``n`` carry no data
  (sent as zero), and the pointer is one higher from the byte after them.
- Decrement: the D bits are inverted in frame ``n``. The H3 bytes of frame ``n`` carry the container bytes that
  precede position 0, and the pointer is one lower from position 0 on.
- New pointer: N is ``1001`` and the new value applies from the byte after H3 of frame ``n``.

At most one of these happens in four frames on one path.

VC-4 and TU-3
~~~~~~~~~~~~~

In an SDH group the VC-4 of index ``i`` has row ``i / 261`` and column ``i % 261``. Column 0 is the path overhead,
with J1 at index 0 and C2 = ``0x02`` at row 2. Columns 1 and 2 are fixed stuff (zero). Column ``3 + 3j + s``
(``j`` from 0 to 85) is column ``j`` of TUG-3 ``s``. In TUG-3 column 0, rows 0, 1 and 2 carry the TU-3 H1, H2
and H3, and rows 3 to 8 are fixed stuff.

The VC-3 of index ``i`` has row ``i / 85`` and column ``i % 85``. Column 0 is the path overhead, with J1 at index
0 and C2 = ``0x04`` at row 2. Columns 1 to 84 are container columns 0 to 83.

In the VC-4 and the VC-3, J1 and every other path overhead byte apart from C2 are sent as zero, and the
receiver ignores the whole path overhead.

STS-1
~~~~~

The SPE of index ``i`` has row ``i / 87`` and column ``i % 87``. Column 0 is the path overhead, with J1 at index
0 and C2 = ``0x04`` at row 2. J1 and every other path overhead byte apart from C2 are sent as zero, and the
receiver ignores the whole path overhead. Columns 29 and 58 are fixed stuff. The other columns, in order, are
container columns 0 to 83.

Tributary container
~~~~~~~~~~~~~~~~~~~

A DS3 or E3 is mapped asynchronously into a container of 9 rows of 84 bytes. Each row has the layout below,
where ``K`` is 77 for DS3 and 59 for E3.

.. list-table::
   :header-rows: 1

   * - container column
     - contents
   * - 0
     - fixed stuff
   * - 1
     - control byte ``C C C C C R R R``: five justification control bits, then three fixed bits
   * - 2 to ``K + 1``
     - information bytes, 8 tributary bits each
   * - ``K + 2``
     - opportunity byte ``R R S I I I I I``: the justification opportunity bit S and five tributary bits
   * - ``K + 3`` to 83
     - fixed stuff

A row carries ``8K + 5`` tributary bits, plus the S bit when it carries data. The S bit carries data when the
majority of the five C bits of its row is 0. The nominal rate (DS3 44.736 Mbit/s, 5592 bits a frame; E3
34.368 Mbit/s, 4296 bits a frame) is ``9 (8K + 5) + 3``, so the transmitter sets the C bits to zero and sends
data in S in container rows 0, 3 and 6, and sets the C bits to one and S to zero in the other rows. Fixed bits
are zero.

This layout keeps the bit budget of each row of the asynchronous mappings of G.707 (`Network node interface
for the synchronous digital hierarchy`, the asynchronous mappings of 44 736 and 34 368 kbit/s into the VC-3),
but the positions of the C and S bits within the row are this chip's own. They must be brought to the
standard's figure before the chip can talk to other equipment.

The tributary bits are a PRBS of ``1 + x^14 + x^15`` for each tributary, from a generator set to all ones by
the transmit reset. Its oldest stage is sent first, so the first fifteen bits after the transmit reset are
ones. Every information bit and every S bit that carries data takes the next bit.

Transmit
--------

Pipeline
~~~~~~~~

The transmit path builds one word every three ``clk`` cycles. A counter from 0 to 2 runs from chip reset;
``tx_clk`` is high in the cycle where it is 0. The output register loads the next word at the end of that
cycle, so a word changes on the ``clk`` edge where ``tx_clk`` falls, 8.57 ns after its rising edge, and is held for
three cycles. The board captures on the rising edge of ``tx_clk``, so the data has two ``clk`` periods less
the output delay as setup (17.15 - 12 = 5.1 ns) and one period as hold.

Offset accumulators
~~~~~~~~~~~~~~~~~~~

Each path ``p`` has a signed 32-bit accumulator ``A``. In every ``clk`` cycle, ``A`` becomes ``A + O`` with two's
complement wrap, where ``O`` is ``TX_OFFSET[p]`` limited to magnitudes of 73644. When the signed sum overflows
upwards, the path requests a decrement (the payload runs fast). When it overflows downwards, the path requests
an increment. The add, the overflow test and the request are done in one cycle.

The limit 73644 is ``floor(2^32 / 58320)``: one request every four frames (58,320 cycles), the fastest rate
at which a path may adjust. At the limit a TU-3 or STS-1 runs 327 ppm off its nominal rate, and an AU-4
three times that. This is the full offset of the power virus.

Pattern engines
~~~~~~~~~~~~~~~

The high-order engine drives the four AU-4 paths and the low-order engine the twelve TU-3 or STS-1 paths, each
from its own 256 x 32 pattern memory (entry format in the interface). An engine reads an entry when it moves
to it, two ``clk`` cycles before it needs it, and counts frame starts of the transmitted frame.

Framer
~~~~~~

The framer makes every byte of the frame from its position and the state of its paths: overhead, pointers,
path overhead, fixed stuff, C and S bits, and PRBS information bits. Each path decides its pointer action for
frame ``n`` when its H1 is built, from the arbiter (see the interface), and counts it in ``TX_EVENTS``.

Receive
-------

Capture and FIFO
~~~~~~~~~~~~~~~~

``rx_data`` is registered on ``rx_clk`` at the pad and written into an 8-word FIFO with Gray-coded pointers
and two-flop synchronizers. The core reads a word whenever the FIFO holds one, at most one a cycle. A word
read from the FIFO is a received word, and the units below handle one received word a cycle at most.

A monitor divides ``rx_clk`` by 8 into a toggle, which is synchronized to ``clk``. LOS is set after 64 ``clk``
cycles without a change of the toggle, and cleared at the next change.

Alignment
~~~~~~~~~

The line may arrive at any bit offset. At offset ``k`` (0 to 15), the first bit of each line word is in bit
``15 - k`` of a received word and the rest of it in the next received word. The aligner keeps the last three
received words and compares the 32 bits ``0xF6F62828`` (the last two A1 and first two A2 bytes) at all 16
offsets in every cycle.

- Out of frame (OOF): the first match at any offset sets the offset and the frame position. If the pattern
  is found again one frame later at that offset, the aligner goes in frame. If not, the search resumes.
- In frame: when the pattern is missing at its place in four frames in a row, the aligner goes OOF.
- LOS forces OOF.
- When several offsets match in one cycle, the lowest is taken. No other offset is searched while a match
  is being confirmed.
- LOF is set when OOF has lasted ``RX_CONTROL[15:8]`` frame times (each 14,580 ``clk`` cycles, counted in
  time, not words) without a break, and cleared when the aligner has been in frame for as long.

``RX_STICKY`` bits are set when their condition starts, so they read 0 after reset although OOF holds from
reset. ``RX_FRAMES`` counts frame starts passed in frame. A change of ``RX_STRUCTURE`` reaches the receive units
at the next frame start, or at once while OOF, and restarts the paths of the groups whose type changed.

The aligned words go on with their position in the frame. The descrambler uses the same sequence as the
transmitter when ``RX_CONTROL[0]`` is 1.

Pointer interpretation
~~~~~~~~~~~~~~~~~~~~~~

One engine interprets the 16 pointers, keeping each path's state in a register array. It reads H1 and H2 of
each path as they pass. For a TU-3, the pointer bytes are found through the VC-4 of its AU-4, and an H2 that
passes without its H1 (a new AU-4 pointer moved the VC-4 between them) is read with the path's last H1 byte.
Each H1 and H2 pair is classified as follows, with majority votes of three of the five I bits and three of the
five D bits against the accepted pointer, and N enabled (``1001``) or disabled (``0110``) by three of its four
bits.

.. list-table::
   :header-rows: 1

   * - class
     - condition
   * - AIS
     - the word is ``0xFFFF``
   * - normal
     - N disabled and the value equals the accepted pointer
   * - increment
     - N disabled, I bits inverted and D bits not
   * - decrement
     - N disabled, D bits inverted and I bits not
   * - new data
     - N enabled and the value within range
   * - new value
     - N disabled, the value within range and different from the accepted pointer (not an increment or decrement)
   * - invalid
     - anything else

.. list-table::
   :header-rows: 1

   * - state
     - transitions
   * - NORM
     - increment or decrement: the pointer moves by one (wrapping at the maximum) if the last change of the
       pointer was at least three frames earlier, and the event is counted. New data: the new value is taken
       and counted. Three equal new values in a row: taken, not counted. Three AIS in a row: to AIS. Eight
       invalid or unequal new values in a row: to LOP.
   * - AIS
     - new data, or three equal valid values in a row: to NORM with that value. Eight invalid in a row: to LOP.
   * - LOP
     - three equal valid values in a row, or new data: to NORM. Three AIS in a row: to AIS.

A few rules settle what the table leaves open.

- After reset each path is NORM with pointer 0 and not yet confirmed. A path is confirmed once its accepted
  pointer has been received as a normal pointer. Until then an inverted-bit word counts as a new value, so a
  path acquires by three equal values and counts no event. A justification or a newly taken value makes the
  path unconfirmed again until its next normal pointer.
- A TU-3 pointer is read only while its AU-4 is NORM and has been confirmed at least once since it entered
  NORM, so that the TU-3 pointers are still read in a frame in which the AU-4 justifies.
- Increments, decrements, new data and values taken by three equal values all count as a change of the
  pointer for the three-frame rule. An increment or decrement within three frames of a change is ignored,
  restarts the run of equal values and does not count towards LOP.
- In AIS and LOP every value within range with N disabled is a valid value, and inverted bits are not
  considered. New data taken from AIS or LOP is counted.
- The count of eight for LOP takes invalid words and new values that do not complete three equal values.
  AIS, normal, new data and justification words restart it, and in AIS so does every valid value.
- Every entry into AIS or LOP from another state sets the alarm bits, AIS to LOP included.
- While the aligner is OOF, the pointer states stand still.

While an AU-4 is in AIS or LOP, its three TU-3 paths are held in AIS. Entering AIS or LOP sets the path's bit of
``PATH_ALARM`` and bit 2 of ``IRQ_STATUS``. A path in a SONET group's AU-4 position is not interpreted and
stays NORM with pointer 0.

Demapping
~~~~~~~~~

For each received word, the demapper gives every tributary the number of its information bits in the word,
0 to 8: 8 for an information byte, 5 or 6 for an opportunity byte (6 when the majority of the row's C bits is
0), and 0 otherwise. A tributary whose path is in AIS or LOP, or any tributary while OOF or LOS, gets 0. The
counts of a word reach the channels on one ``rx_word_valid`` pulse, which comes for every received word,
with zero counts while OOF. The C-bit majority is that of the last control byte of the tributary. The
demapper does not check the PRBS.

Analyzer channel
----------------

Each channel measures the tributary that ``CH_CONTROL[4:1]`` selects. The arithmetic below is exact: widths,
wrap-around and rounding are as stated, and the reference model follows it bit for bit.

Word update
~~~~~~~~~~~

The channel works in line time: its NCO steps once per received word, so the slips of ``rx_clk`` against
``clk`` add no phase error. On each received word, while the channel is enabled and not held:

- the gapped phase ``G`` (16 bits, wrapping) adds the tributary's bit count;
- the NCO phase ``P`` (40 bits, wrapping, 1 UI = 2^24) adds the frequency word ``F`` (40 bits);
- the nominal phase ``N`` (40 bits, wrapping) adds the nominal word ``Fn``: 19,304,155 for DS3 and 14,830,230
  for E3 (the nominal bits per word times 2^24).

While held, ``G`` stands still and ``P`` and ``N`` go on. The NCO update closes in one ``clk`` cycle, since
words can arrive in consecutive cycles.

DPLL
~~~~

Every eighth word (counted from the enable) is a sample, at 4.86 MHz on average. At a sample, after the word
update of that word:

- ``e = (G * 2^24 - P)`` as a signed 40-bit value (wrapping);
- ``Q = Q + ((e * 2^16) >>> ki)`` with ``Q`` a signed 56-bit integrator;
- ``F = Fn + (e >>> kp) + (Q >>> 16)``.

``>>>`` is an arithmetic shift (rounding towards minus infinity). While held, ``Q`` stands still and a sample
gives ``F = Fn + (Q >>> 16)``. The new ``F`` of every sample, held or not, applies from the word after the next
sample, so ``F`` changes only at samples and follows the error of the sample before. The loop thus has a
delay of one sample, which is negligible at its bandwidth, and the channel has eight words to compute the
update with one shared adder and a shifter that moves a few bits a cycle. The defaults ``kp = 16`` and
``ki = 31`` give a critically damped loop with a natural frequency near 47 Hz, which removes the 72 kHz
overhead gaps and the container's C and S gaps.

When the channel is enabled or its tributary changes, ``P`` is set to ``G * 2^24``, ``N`` to ``P``, ``Q`` to 0 and ``F`` to
``Fn``, and the filters and the word counter are cleared. When a hold ends, ``G`` is set to ``P[39:24]`` so the
loop restarts from the held frequency with a phase error below 1 UI.

Filters
~~~~~~~

At each sample the measured phase is ``x = (P - N)[39:8]``, a signed 32-bit value with 1 UI = 2^16. Three
first-order filters follow, with 24-bit coefficients (value / 2^24) chosen by the tributary type, and
products rounded by ``>>> 24``:

- low-pass: ``L = L + ((cl * (x - L)) >>> 24)``;
- wide band: ``W = (cw * (W + L - Lp)) >>> 24``;
- high band: ``H = (ch * (H + L - Lp)) >>> 24``;

where ``Lp`` is ``L`` before this sample, and all sums are 32-bit with wrap-around.

.. list-table::
   :header-rows: 1

   * - type
     - low-pass ``cl``
     - wide-band high-pass ``cw``
     - high-band high-pass ``ch``
   * - DS3
     - 6,774,195 (400 kHz)
     - 16,776,999 (10 Hz)
     - 16,138,967 (30 kHz)
   * - E3
     - 10,813,149 (800 kHz)
     - 16,775,047 (100 Hz)
     - 16,561,710 (10 kHz)

The corner frequencies are the wide and high bands of O.172 (`Jitter and wander measuring equipment for
digital systems which are based on the synchronous digital hierarchy`, the measurement filters), each
a single pole at a sample rate of 4.86 MHz: ``cl = 1 - exp(-2 pi f / fs)`` and ``c = exp(-2 pi f / fs)`` for
the high-passes. The three products share one multiplier of two pipeline stages, which takes the
coefficient a few bits at a time, and a sample's filters finish within 12 cycles. Samples are at least 14
cycles apart for any ``rx_clk`` up to 1.5 times its nominal rate, because eight words then span at least
seven periods of two cycles.

Peaks and capture
~~~~~~~~~~~~~~~~~

At each sample that is not held or settling, ``W`` and ``H`` update their maximum and minimum, and the kept
samples (see ``CH_DECIMATION``) are written to the capture memory. Settling lasts ``CH_SETTLE`` samples after a
hold ends. It follows only the end of a hold, and an enable or a restart starts none.

Hold
~~~~

A channel is held while any of LOS, OOF or LOF is set, while its TU-3 or STS-1 path is in AIS or LOP or not
yet acquired, or, in an SDH group, while its AU-4 is in AIS or LOP or not yet acquired. A path is acquired
once it has been confirmed since it entered NORM. Before that its pointer gives no container position, so its
counts are zero, and the hold keeps the loop from reading them as a lost signal. Later justifications and new
data do not end the acquired state. The receive soft reset holds every channel.

While a channel is held, ``CH_FREQUENCY`` reads bits 39 to 8 of ``Fn + (Q >>> 16)`` from the start of the hold.
A hold without words, as in LOS, has no sample that would bring ``F`` to that value, and the register still
shows the frequency that the loop holds.

Memory BIST
-----------

The BIST engine runs March C- (``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``) with
the all-zeros and all-ones words on the selected memories at once. One address counter runs from 0 to 511
(or down), and a 256-word memory takes part only at addresses below 256. Before the test the engine raises
the memories' busy signal, waits two cycles, raises their BIST enable, runs, lowers the enable, waits two cycles
and drops busy, so no functional access meets the mode change. Read data is compared two cycles after the read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 8.5734 ns (50 ns in the shift and capture modes)
     - every register except those below
   * - ``tx_clk``
     - 25.7202 ns, ``clk`` / 3
     - the ``tx_clk`` pad only
   * - ``rx_clk``
     - 25.7202 ns, asynchronous
     - the input register, the FIFO write side and the LOS divider
   * - ``spi_sclk``
     - 100 ns or longer, asynchronous
     - the SPI shift register, bit counter and request toggle

Crossings:

- ``rx_clk`` to ``clk``: Gray-coded FIFO pointers through two-flop synchronizers, the FIFO words read under the
  synchronized pointer, and the LOS toggle through a two-flop synchronizer.
- ``spi_sclk`` to ``clk``: a request toggle through a two-flop synchronizer. The command, address and write
  data are held stable from the toggle until the next frame.
- ``clk`` to ``spi_sclk``: the read data, held in a ``clk`` register from the access until the next request,
  loaded into the shift register on the falling edge after the 32nd bit.

``rst_n`` asserts asynchronously and is released through a two-flop reset synchronizer in the ``clk`` and
``rx_clk`` domains. In test mode the synchronizers are bypassed and the ``rx_clk`` and ``spi_sclk`` domains run on
``clk`` through clock multiplexers.

Test mode has two timed modes on the 20 MHz scan clock. In ``shift`` (``scan_en`` high) the chains shift, and in
``capture`` (``scan_en`` low) one pulse of ``clk`` takes the functional inputs of every flop. In capture the
trees below the two clock multiplexers hang on ``clk`` beside the ``clk`` tree, so the paths between the three
trees are timed as paths of one clock, with the skew between the trees. The SPI output register takes the
falling edge of the same pulse, half a scan period after the rest. ``rst_n`` reaches every reset pin through
the bypass, and capture times it for recovery and removal against ``clk``.

Each synchronized reset reaches its flops through a buffer tree built from the placement: groups of up to
eight loads by place, a buffer at each group's centre, and the buffers grouped the same way up to one root
behind the bypass multiplexer. Timing repair leaves the tree alone, and the nets between its buffers are
routed at twice the usual spacing. The ``clk`` tree has five levels for 10,028 loads. In run G it arrives 1.8
to 2.4 ns after the multiplexer at the slow corner, which leaves 4.3 ns of recovery slack, and its spread of
0.6 ns costs recovery slack alone. In release 1.1 the noise ECO makes the three trunk buffers ``buf_16``
and every buffer of the tree that drives 200 um or more at least ``buf_4`` where there is room (Coupling noise
at the resets and test controls).

Timing closure
--------------

Every stage of the flow times the ``func``, ``bist`` and ``shift`` modes at the slow and the fast corner
together, and every repair works on all six at once. Setup is repaired to zero slack and hold to a margin of
100 ps, after the clock tree, on the global routes, and once more on the extracted wires of the routed chip
in an ECO stage. The last repair is needed because detailed routing takes the fast-corner hold below the
margin (+57 ps on the layout of release 1.8). Hold repair pads only the ends below the margin. The margin is
itself the allowance for wires and coupling, and padding the ends that meet it narrowly as well took 0.6% of
the core on the layout of 1.6. On the layout of 1.8 the ECO stage adds 33 hold buffers.

The flow does not time ``capture``, which was added in release 1.2 as an ECO on the routed database of release
1.1. The capture ECO puts one hold cell ahead of each capture end below 0.13 ns of hold at the fast corner,
made slower step by step until the end meets that margin, and leaves every other path as it was. Its margin
is above the flow's, because sign-off read the paths from the trees behind the clock multiplexers into their
synchronizers 15 ps below the ECO's timer. On the layout of release 1.8 it adds 195 cells (193
``sg13g2_buf_1`` and 2 ``sg13g2_dlygate4sd1_1``), 132 of them ahead of scan data inputs, 51 ahead of SRAM
inputs and 12 ahead of data inputs.

Coupling noise at the resets and test controls
----------------------------------------------

A glitch on a net ahead of an asynchronous reset pin resets the flops below it, and a glitch on ``test_mode``
switches every reset bypass and clock multiplexer to its test input in the middle of traffic. We call a net
at risk if it lies on the way from a pad or a register to a ``RESET_B`` pin, a scan enable (``SCE`` of a scan
flop or clock gate) or the select of a reset-bypass, clock or scan multiplexer, through buffers, inverters,
gates and multiplexers. ``eco/at_risk.tcl`` finds them by query. The release 1.0 layout has 3,371:

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - group, by where the way starts
     - nets
     - longest
     - nets of 200 um or more
   * - ``clk`` reset tree, from the synchronizer's last stage
     - 1,438
     - 2,268 um
     - 194
   * - ``rx_clk`` reset tree
     - 29
     - 308 um
     - 5
   * - ``rst_n`` pad, to the synchronizers and the SPI flops
     - 32
     - 313 um
     - 5
   * - ``spi_cs_n`` pad, to the SPI bit counter
     - 40
     - 271 um
     - 3
   * - ``test_mode`` pad, to the bypass and clock multiplexers
     - 13
     - 460 um
     - 6
   * - ``scan_en`` pad, to every scan enable and the scan output multiplexers
     - 1,819
     - 833 um
     - 45

Tolerated glitch
~~~~~~~~~~~~~~~~

The receiving pins were simulated with the kit's transistor models and cell netlists (``make
receiver_glitch``, about four minutes). A glitch is measured from the pin's quiet level as a share of the
supply. The gain point is the input level at which the first stage behind the pin has a gain of -1, the flip
point the level at which the cell changes state or its output crosses half the supply, and the transient
figures the smallest glitch of that width at half height that upsets the cell.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - pin, slow / fast corner
     - gain -1
     - flip
     - 0.2 ns
     - 0.5 ns
     - 2 ns
   * - ``sdfrbpq_1`` ``RESET_B``
     - 0.42 / 0.41
     - 0.51 / 0.51
     - >1 / 0.82
     - 0.87 / 0.67
     - 0.66 / 0.57
   * - ``sdfrbpq_1`` ``SCE``
     - 0.45 / 0.43
     - 0.50 / 0.50
     - >1 / 0.73
     - 0.76 / 0.61
     - 0.60 / 0.55
   * - ``mux2_1`` ``S``
     - 0.45 / 0.43
     - 0.50 / 0.50
     - 0.85 / 0.66
     - 0.70 / 0.59
     - 0.59 / 0.54
   * - ``slgcp_1`` ``SCE``
     - 0.44 / 0.43
     - 0.50 / 0.50
     - 0.97 / 0.74
     - 0.77 / 0.63
     - 0.62 / 0.55
   * - ``and2_1`` ``A``
     - 0.44 / 0.44
     - 0.50 / 0.51
     - 0.78 / 0.64
     - 0.66 / 0.59
     - 0.57 / 0.54
   * - ``buf_4`` ``A``, inside the reset tree
     - 0.42 / 0.41
     - 0.48 / 0.47
     - 0.78 / 0.63
     - 0.66 / 0.56
     - 0.55 / 0.51
   * - ``sdfrbpq_1`` ``CLK``, quiet low
     - 0.44 / 0.44
     - 0.50 / 0.50
     - 0.89 / 0.70
     - 0.72 / 0.61
     - 0.59 / 0.55
   * - ``sdfrbpq_1`` ``CLK``, quiet high
     - 0.43 / 0.43
     - 0.49 / 0.49
     - 0.99 / 0.71
     - 0.74 / 0.61
     - 0.59 / 0.54
   * - ``slgcp_1`` ``CLK``, quiet low
     - 0.43 / 0.42
     - 0.50 / 0.50
     - 0.80 / 0.64
     - 0.68 / 0.58
     - 0.58 / 0.53
   * - ``slgcp_1`` ``CLK``, quiet high
     - 0.44 / 0.43
     - 0.50 / 0.50
     - 0.80 / 0.65
     - 0.68 / 0.58
     - 0.57 / 0.53
   * - ``buf_8`` ``A``, clock tree, quiet low
     - 0.44 / 0.44
     - 0.50 / 0.51
     - 0.77 / 0.64
     - 0.66 / 0.59
     - 0.57 / 0.54
   * - ``inv_4`` ``A``, clock tree, quiet low / high
     - 0.44 / 0.44, 0.43 / 0.43
     - 0.50 / 0.51, 0.50 / 0.49
     - 0.51 / 0.48, 0.50 / 0.48
     - 0.49 / 0.48, 0.48 / 0.47
     - 0.48 / 0.48, 0.47 / 0.47

We take 0.40 of the supply as the glitch that these pins tolerate. It is the lowest gain point, 0.41 on
``RESET_B`` at the fast corner, rounded down. Below it the first stage attenuates, so no glitch of any width
flips a state. The transient figures are higher but depend on width, clock phase and load, so they are not
used. ``SCE`` is sampled at the clock edge, but we hold it to the same figure. The clock pins hold the clock
nets to it too. Their transient figures count a move of 0.1 of the supply at the cell's output as an upset,
so the ``inv_4`` row, whose output is its first stage, is lower than the others, and a glitch on the clock
gate's ``CLK`` only passes through to ``GCLK`` while the gate is open.

Glitch analysis
~~~~~~~~~~~~~~~

``make glitch`` measures the coupling glitch on the extracted wires of a layout (``scripts/glitch.py``, with
the circuit simulator's commands in ``tools/``). It runs at the slow and the fast corner, in about two
minutes on eight cores.

Victims are every net at risk and every net of the clock trees, where a glitch is a false edge. The clock
nets are found from each register, latch, clock gate and SRAM clock pin back through buffers, inverters,
clock gates and the inputs of the clock multiplexers to the pad, with the forwarded clock's way from its
register to the ``tx_clk`` pad. Release 1.2 has 3,371 nets at risk and 2,767 clock nets (2,686 of ``clk``,
47 of ``rx_clk``, 33 of ``spi_sclk`` and one of ``tx_clk``). Each victim is analyzed in ``func``, ``bist``,
``shift`` and ``capture``. Where the mode's case analysis holds it (the ``test_mode`` and ``scan_en`` trees),
it is analyzed at that level, and otherwise at both levels: the reset trees, and the clock nets between their
edges.

- Parasitics. The extraction of the final layout, with its capacitance scaled by 1.12 at the slow corner and
  0.88 at the fast corner, the factors of sign-off's corner parasitics. Couplings below 0.1 fF are grounded
  by the extraction.
- Aggressors. Every net coupled to the victim switches at once, toward the side that pushes the victim off
  its level, as a ramp with the fastest slew at its driver in that corner and mode. The libraries give slews
  between 20% and 80% of the supply, so the ramp is the slew divided by 0.6. All ramps end at the same
  instant. A net that the mode's case analysis holds does not switch, and no timing window or logic relation
  removes any other.
- Holding driver. The driving cell is simulated from the kit's transistor netlist with the corner's device
  models (slow: ``mos_ss``, 1.08 V, 125 C; fast: ``mos_ff``, 1.32 V, -40 C), once per cell type, output level
  and corner. A gate is held by every input vector that gives the level, a flop by a clock or a reset, a
  clock gate by its clock, and the weakest holding state is taken. An input pad's core output is held by the
  pad's own level shifter, with the pad driven as ``eco/board.sdc`` states: the test inputs strapped to
  ground and ``rst_n`` and ``spi_cs_n`` at 50 ohm, and the tester at 50 ohm where a test mode holds
  ``test_mode`` or ``scan_en`` high. The holding resistance is the chord from the level to 0.40 of the supply.
  A held output's current grows more slowly the further it is pushed, so the chord gives less current than
  the cell, at every deviation up to the target.
- Bound. Every net gets ``(R_hold + R_wire) x sum(C_c / t_ramp)`` in units of the supply, where ``R_wire`` is
  the largest resistance from the driver to a receiving pin. A ramp that never ends drives an RC tree to
  this steady state, and a finite ramp stays below it.
- Simulation. Every net whose bound exceeds 0.20, and the 100 worst by bound at least, is simulated at each
  corner. The deck holds the victim's extracted resistors and capacitors, the receiving pins' capacitance
  from the corner's libraries, the holding driver's transistors in its holding state, and the aggressors as
  ramps. Each different level and set of switching aggressors among the four modes is one case. The peak is
  the largest deviation from the quiet level at any receiving pin, and the width is taken at half the peak.
- Passed-on glitch. A driver may itself receive a glitch. Every driving cell type is pushed at its inputs by
  the largest glitch of the analysis, and the largest DC change at its output is added to every net's figure.

A net passes when its peak, or its bound where it was not simulated, with the passed-on glitch added, is
0.40 of the supply or less. The clock nets are held to the same figure, since the clock pins' gain points
are 0.42 to 0.44. Every peak must also lie below its bound. The check fails on a victim missing from
the parasitics, a driver without a transistor netlist, a receiving pin without capacitance or not reached by
the wire's resistors, a holding state that does not settle at its level, or a simulation that does not
finish. ``make glitch_fails`` makes the coupling of one ``scan_en`` net (``net5520``) to its largest
aggressor, of 58 ps slew, fifteen times as large in a copy of the fast corner's parasitics, and that net must
fail.

Holding resistance of the drivers of victims, low and high level (ohm):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cell
     - slow corner
     - fast corner
   * - ``buf_1``, ``inv_1``, ``mux2_1``, ``slgcp_1``, ``sdfrbpq_1``
     - 3,344 to 3,350 / 4,228 to 4,239
     - 1,383 to 1,384 / 1,754 to 1,756
   * - ``buf_2``, ``inv_2``, ``and2_2``, ``mux2_2``
     - 1,671 to 1,676 / 2,112 to 2,121
     - 691 to 692 / 874 to 877
   * - ``buf_4``, ``inv_4``
     - 832 to 836 / 1,045 to 1,051
     - 345 / 436 to 437
   * - ``buf_8``, ``inv_8``
     - 415 to 417 / 525 to 529
     - 172 to 173 / 219
   * - ``buf_16``, ``inv_16``
     - 208 to 209 / 262 to 264
     - 86 / 109 to 110
   * - ``IOPadIn`` core output
     - 779 / 1,038
     - 334 / 427

The result on the final layouts of release 1.2 and, for comparison, release 1.0 is in the record of the
glitch analysis in ``runs/``. Every net of both layouts lies below 0.40 of the supply at both corners. In the
release run of 1.3 (run L) the worst peak of 1.2 is 0.210 on ``net5520``, a ``scan_en`` net behind an
``inv_1`` (slow corner, 0.30 ns wide), and no driver passes on more than 0.0002 of the supply.

Coupling estimate
~~~~~~~~~~~~~~~~~

The glitch analysis above is the check from release 1.3 on. Before it, the router's coupling estimate was
the only reading, and it decided the noise ECO of release 1.1.

The router's coupling estimate flags nets ahead of set and reset pins that switching neighbours could flip,
with the share of the supply by which they may move. It names only the worst net and gives no figure below
its warning level. The lowest figure it flagged in any reading was 0.62, so its warning level lies above the
0.40 target, and a net that it does not flag is shown to lie below about 0.62, not below 0.40. It does not
look at scan enables. ``make noise_check`` reads it on the extracted final wires and lists every flagged
net.

The estimate follows a net's holding driver back to the input port. Without a board driver in the
constraints it takes a weak one, and that alone gave the pad nets of ``test_mode`` and ``spi_cs_n`` 0.83 and
0.79, although these nets are 45 to 48 um long, driven by the pad and have no extracted coupling. The board
drivers are stated in ``eco/board.sdc`` as the integration notes ask of the board: ``test_mode`` and
``scan_en`` strapped to ground, ``rst_n`` and ``spi_cs_n`` driven by outputs of 50 ohm or less. The
constraints of the modes do not carry them, since sign-off's timing does not depend on them.

The other flagged nets of release 1.0 were long nets of weak drivers: ``buf_1`` buffers of the ``test_mode``
tree over 383 and 460 um, and ``buf_1`` to ``buf_8`` buffers of the ``clk`` reset tree over 0.8 to 2.3 mm, with
up to 70% of their capacitance coupled to clock and data nets of 20 to 280 ps slew. Three times the wire
spacing on every net at risk, and Metal3 to Metal5 for those over 100 um, moved the worst figure by 0.02 at
most, so the noise ECO strengthens the drivers:

- a buffer that drives a net at risk of 200 um or more becomes ``buf_4``, or ``buf_2`` where only that fits,
  and an inverter or gate of drive 1 becomes its drive 2 cell;
- a buffer that drives a net at risk of 1,500 um or more becomes ``buf_16``;
- the first buffer behind each pad becomes ``buf_4``.

Each cell keeps its place where the fill beside it makes room, and keeps its size otherwise. Only the trunk
buffers of the ``clk`` reset tree may move, to the nearest free place within 60 sites (28.8 um) along their
rows and four rows (15.1 um) up or down, taking the orientation of the row. On the layout of release 1.8 the
three trunk buffers become ``buf_16`` and one of them moves by 14.4 um along its row. The figures of each run
are in the ECO's record in ``runs/``.

Port budgets
------------

The requirements give the budgets of the line and SPI ports. The others are derived here, so that every timed
port has an input or output delay and a load.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - port
     - clock
     - budget
     - reason
   * - ``rx_data``
     - ``rx_clk``
     - input 2 to 11 ns
     - requirements
   * - ``tx_data``
     - ``tx_clk``
     - output 0 to 12 ns, 10 pF
     - requirements
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - input 0 to 40 ns after the falling edge
     - requirements. In mode 0 the host launches them after the falling edge and the chip samples them on the
       rising edge, so the chip has 10 ns of the 100 ns period.
   * - ``spi_miso``
     - ``spi_sclk``
     - output 0 to 40 ns before the rising edge, 2 pF
     - requirements for the delay. It leaves on the falling edge, and its 40 ns count to the host's sample on
       the rising edge, so the chip has 10 ns. The load is one host input on a short trace.
   * - ``irq``
     - ``clk``
     - output 0 to 2 ns, 2 pF
     - a level that the host reads through its own synchronizer. The board needs little of the period, and
       the load is one host input on a short trace.
   * - ``rst_n``
     - asynchronous
     - at most one ``clk`` period (8.5734 ns) to the reset synchronizers and the SPI flops
     - released through synchronizers. The bound keeps the assertion within one cycle in every domain.
   * - ``rx_data``, ``rst_n``, ``spi_cs_n``, ``spi_mosi`` in the shift and capture modes
     - ``clk`` (50 ns)
     - input 5 to 10 ns
     - tester inputs, changed from 5 ns after the scan clock edge, which covers the clock tree's insertion
       delay, and settled a fifth of the scan period after it
   * - ``tx_data``, ``tx_clk``, ``irq``, ``spi_miso`` in the shift and capture modes
     - ``clk`` (50 ns)
     - output 0 to 10 ns, with the functional loads
     - strobed by the tester a fifth of the scan period before the next edge
   * - ``scan_en``, ``test_mode``
     - static
     - held by case analysis in each mode
     - they change only between modes, with the clock stopped

Floorplan
---------

Sizes
~~~~~

The plan counted 36,000 cells. The first synthesis counted about 90,000, and after an area pass of the
channel and transmit units the chip has 52,841 cells with six channels (10,517 of them flops), which is the
planned size from now on. The counts by unit are kept in ``runs/``. The cells take 0.92 mm2 after synthesis,
about 1.07 mm2 once the flops become scan flops, and 1.16 mm2 after the clock tree and the repairs. The eight
SRAMs take 0.58 mm2 (six of 416.64 x 191.34 um and two of 416.64 x 118.78 um). At 56% the core is
``(1.16 + 0.58) / 0.56 = 3.11 mm2``, which at 3:4 is 1524.48 x 2033.64 um (3176 sites of 0.48 um by 538
rows of 3.78 um). Each side adds 359.52 um in x and 362.88 um in y for the power ring, the 180 um pad cells,
the 70 um bond pads and the seal ring, so the die is 2243.52 x 2759.40 um, or 6.19 mm2.

The RTL was frozen on the RTL of commit ``30143bf``, and the outline above is fixed with it. On the routed
layout of that RTL (sign-off run C, commit ``be0975a``) the standard cells take 1,162,341 um2 in 63,184
instances, taps, clock tree and repair buffers included, and the SRAMs 577,296 um2. That is 56.1% of the
core's 3,100,232 um2. An RTL change from now on needs a reason from a report, a review or a failing test, and
is recorded in ``runs/``.

Arrangement
~~~~~~~~~~~

.. code-block:: text

                     north pads (clk, rst_n, irq at the east end)
   +---------------------------------------------------------------+
   | [cap0 R0 ]     [cap1 R0 ]                                     |
   |  channel 0      channel 1          tx_offset                  |
   |                 channel 2          sequencer high             |
   |                [cap2 MX ] pins up           [pat high MX] up  |
   | rx units       [cap5 R0 ] pins down         [pat low R0] down | east
   |  channel 3      channel 5          sequencer low              | pads
   |  host, mbist    channel 4          tx_framer, tx_scramble     |
   | [cap3 MX ]     [cap4 MX ]                                     |
   +---------------------------------------------------------------+
                     south pads (test and SPI at the east end)

- No row holds more than two SRAMs. Three of them (1250 um) and two channels would leave no margin in a 1.40 mm
  core.
- Capture SRAMs 0 and 1 stand on the north core edge with their pins down, 3 and 4 on the south edge with their
  pins up, both pairs flush with the west core edge. SRAMs 2 and 5 stand back to back in the middle below
  SRAM 1, and the two pattern SRAMs back to back against the east core edge. Every SRAM's pins face the band of
  logic that holds its user.
- The receive units sit in the middle of the west side, next to the receive pads. The demapped counts reach the
  north and south bands within about 500 um.
- The transmit units sit in the east parts of both bands, next to the transmit pads, with the sequencer
  engines facing their pattern SRAMs.
- The SRAMs draw little current, so the middle row also keeps logic out of the centre of the die, which is
  furthest from the supply pads.
- No SRAM is rotated by 90 degrees, since their pins on the bottom edge would then be reached along the edge.
- Signals route on Metal1 to Metal5.

Pads
~~~~

61 pads: 43 signal pads, five core VDD and five core VSS pads, and four each of IOVDD and IOVSS. The order is
given north to south on the west and east sides and west to east on the north and south sides.

.. list-table::
   :header-rows: 1
   :widths: 10 6 84

   * - side
     - pads
     - order
   * - west
     - 21
     - IOVDD, ``rx_data[15:8]``, VDD, VSS, ``rx_clk``, ``rx_data[7:0]``, IOVSS
   * - east
     - 21
     - ``tx_data[15:8]``, ``tx_clk``, VDD, VSS, IOVDD, IOVSS, ``tx_data[7:0]``
   * - north
     - 8
     - VDD, VSS, IOVDD, VDD, VSS, ``clk``, ``rst_n``, ``irq``
   * - south
     - 11
     - VDD, VSS, IOVSS, IOVDD, IOVSS, ``scan_en``, ``test_mode``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``

Power grid and IR budget
------------------------

- A core ring of 12 um runs on TopMetal1 along the west and east sides and on TopMetal2 along the north and
  south sides. TopMetal2 stubs join it to the supply rails of the pad ring on the west and east sides only, 20
  or 21 a side for each net. The five VDD and five VSS pads feed those rails, so the north and south pads
  reach the core ring through the pad ring.
- The ring's VDD line is outside, and VSS inside. The two lines stand 3.0 um apart on TopMetal1 and 5.0 um
  apart on TopMetal2, because the kit's rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5 um
  where two lines run side by side for more than 50 um. The flow draws the ring 3.0 um apart all round, and
  the ring ECO moves the inner TopMetal2 lines 2.0 um toward the core.
- Metal1 follow-pin rails of 0.44 um feed the cells. TopMetal1 vertical and TopMetal2 horizontal straps of
  6 um on an 80.64 um pitch carry the current over the core, and a via stack from Metal1 to TopMetal1 stands
  wherever a TopMetal1 strap crosses a rail of its net. The TopMetal1 straps end on the north and south sides
  of the ring. The TopMetal2 straps join the TopMetal1 straps but stop at the outermost ones, short of the ring.
- Metal5 straps of 2.6 um on a 20.16 um pitch cross the Metal4 supply pins of each SRAM (VDD!, VDDARRAY!,
  VSS!), run in the channels beside the SRAMs, and reach up to the TopMetal1 straps. Five or six TopMetal1
  straps of each net cross each SRAM.

The limit is 2% per rail at 1.25 times the virus current. Static drop is linear in current, so this is 1.6% at
the virus current, which is what sign-off measures: 17.3 mV at the slow corner's 1.08 V. The 1.5% limit at
clock buffers becomes 1.2%, or 13.0 mV. Sign-off feeds each net from its supply pads only and leaves the
current of the pads themselves out.

Drop in run F
~~~~~~~~~~~~~

Under the virus test, sign-off run F measures 60.0 mW at the slow corner, with 24.8 mW in the pads and 8.6 mW
in the clock. The pads are left out, so the grid carries 35.3 mW, the clock included, or 32.7 mA on each rail.
The worst drop per rail in run F is:

.. list-table::
   :header-rows: 1
   :widths: 8 36 19 19 18

   * - rail
     - worst cell, um
     - at the virus current
     - at 1.25 times
     - limit at 1.25 times
   * - VDD
     - ``_044733_`` at (1454.81, 1447.30)
     - 2.12 mV, 0.20%
     - 2.65 mV, 0.245%
     - 21.6 mV, 2%
   * - VSS
     - ``_058743_`` at (1316.01, 1769.31)
     - 1.83 mV, 0.17%
     - 2.28 mV, 0.21%
     - 21.6 mV, 2%

The voltage files of sign-off give the voltage at the Metal1 pin of each cell only. We therefore split the drop
along the path to each worst cell, reading the map at three places:

- the cells below the via stacks at both ends of the strap that feeds the worst cell, where it meets the ring
  (the mean of the two ends is taken),
- the cells below the via stack that feeds the rail of the worst cell,
- the worst cell itself.

A cell below a stack sits lower than its strap by the drop in the stack, which is the current of the stack
(from the current files) times its resistance. The kit gives 6.4 ohm for a stack, with arrays of 14 cuts at
20 ohm on Via1 to Via4 and six TopVia1 cuts at 4 ohm. Over about 1,500 pairs of neighbouring rails below one
strap, the map fits 5.4 ohm on VDD and 6.0 ohm on VSS, and we use these. The split in run F is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - part
     - VDD uV
     - VSS uV
     - share
   * - pads and core ring, up to the ends of the strap
     - 1,689
     - 1,389
     - 80% and 76%
   * - TopMetal straps
     - 230
     - 241
     - 11% and 13%
   * - via stack down to Metal1
     - 165
     - 174
     - 8% and 10%
   * - Metal1 rail
     - 32
     - 22
     - 2% and 1%
   * - worst cell
     - 2,116
     - 1,826
     -

Three quarters of the drop arise before the current reaches a strap, in the rails of the pad ring and along
the core ring. The cells on the west core edge at mid height already sit about 1 mV below VDD. Straps, stacks
and rails together take 0.43 mV on VDD and 0.44 mV on VSS. The worst VDD cell stands at mid height against the
west edge of the pattern SRAMs, at the end of a rail that the SRAMs cut, 67 um past its last stack. The worst
VSS cell stands among the offset accumulators.

Note that the VSS map steps by 0.17 mV at x = 1318 um on the rail of the worst VSS cell. There the network of
the analysis has no link along the rail and bridges the gap only through the pin shape of a cell. The drawn
rail is continuous, so the worst VSS figure is somewhat pessimistic. The split above is taken on the west side
of the step, from which the worst cell is fed.

Clock buffers and loops
~~~~~~~~~~~~~~~~~~~~~~~

The worst clock buffer in run F is ``clkbuf_4_0__f__000786_`` (``sg13g2_inv_16``) at (1245.60, 1447.74) um,
near the middle of the die between the middle capture SRAMs and the pattern SRAMs. It sees 2.12 mV on VDD and
1.80 mV on VSS, 3.9 mV together, against 13.0 mV at the virus current. At 1.25 times this is 4.9 mV against
16.2 mV. No cell on the chip sees more.

The 22 one-cycle loops (16 offset accumulators and six NCOs) show no hot spot. In run F their registers see at
most 3.88 mV in the offset accumulators and 3.72 mV in the NCOs, VDD and VSS added, within 0.04 mV of the worst
cell on the chip. The drop follows the distance from the pads. It is highest in the middle of the core and just
north-east of it, where the offset accumulators stand, as the drop maps in ``runs/`` show. The loops are
therefore not fenced, the strap pitch stays uniform and no clock buffer is moved.

Routing cost of the stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stack lands a 6 um wide array on Metal2, Metal3 and Metal4 at each rail of its net, which cuts the vertical
Metal2 and Metal4 tracks below a TopMetal1 strap every 7.56 um. We compared the usage that global routing
stores for each 7.2 um gcell in run F, read from the global route database with ``scripts/route_usage.tcl``.
The usage counts wires, blockages and the tracks that the layer adjustments hold back (65% of Metal2, 50% of
Metal3 and 15% of Metal4). The region of a loop is the box around its registers, and gcells that touch an
SRAM are left out. The share of tracks in use in run F is:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - region
     - gcells
     - Metal2
     - Metal3
     - Metal4
   * - 16 offset accumulators
     - 4,197
     - 83.0%
     - 68.1%
     - 49.2%
   * - six NCOs
     - 6,828
     - 84.8%
     - 72.8%
     - 56.5%
   * - all 22 loops
     - 10,663
     - 84.2%
     - 71.1%
     - 54.0%
   * - core
     - 48,597
     - 82.4%
     - 67.5%
     - 50.2%
   * - core, columns below a TopMetal1 strap
     - 15,675
     - 91.4%
     - 68.0%
     - 72.7%
   * - core, columns between the straps
     - 32,922
     - 78.1%
     - 67.2%
     - 39.5%

The stacks take about 4.3 points of the Metal2 tracks in the core and 10.7 points of the Metal4 tracks, and
almost none of Metal3. The loops use each layer 2 to 4 points more than the core as a whole. A third of their
gcells lie below a strap, the same share as in the core. Global routing in run F ended with 25 gcell edges over
their adjusted capacity, all with free tracks.

Strap pitch and width
~~~~~~~~~~~~~~~~~~~~~

The grid stays as it is. The strap width acts on the strap part alone (0.23 mV on VDD), so it stays at 6 um.
At 0.20% against 1.6%, a sparser TopMetal pitch would still meet the budget. At 161.28 um each strap and stack
would carry twice the current and each rail would run twice as far between stacks. The strap and stack parts
would double and the rail part would grow fourfold. By this scaling, which no run has checked, the worst VDD
drop would rise from 2.12 to about 2.6 mV (0.24%), and half the stacks would free about 2 points of the Metal2
tracks in the core and 5 points of the Metal4 tracks. We keep the 80.64 um pitch for these reasons:

- The routing does not need the tracks. The loops are only 2 to 4 points above the core average, and the gcell
  edges that global routing fills beyond their adjusted capacity all have free tracks.
- The largest stack in run F carries about 40 uA, or 3 uA a Via1 cut. That is a fifth of the DC limit that the
  technology LEF of the kit gives for Via1 (0.4 mA/um2, 14 uA for a 0.19 um cut). Half as many stacks would
  take it to two fifths, and to half at 1.25 times the virus current.
- The Metal5 straps of an SRAM reach the grid only where a TopMetal1 strap crosses them. Each SRAM would keep
  two or three TopMetal1 straps of each net instead of five or six. The SRAMs draw 1.85 mW together in run F,
  so the drop would hardly change, but each SRAM would hang on fewer joins.
- Most of the drop lies in the pads and the ring, which the pitch does not touch. If more margin is ever needed,
  joining the core ring to the pad ring on the north and south sides too, and running the TopMetal2 straps on
  to the west and east sides of the ring, would act on that share.
- A new pitch means a new layout and a new sign-off of a design whose outline is frozen.

Supply decoupling
-----------------

The flow fills the rows with plain fill cells, so within a clock cycle the rails are decoupled only by the
quiet cells. The decap ECO puts the kit's decoupling cells into the free sites of the routed database of
release 1.2 (``eco/decap.tcl``, ``make eco_decap``). It takes the fill out, places ``sg13g2_decap_8`` (seven
sites) and then ``sg13g2_decap_4`` (four sites) into every gap where one fits, and fills what is left of each
gap with one- and two-site fill cells. No logic cell moves, and the script stops if one does or if a decap's
supply pin is off its rail. On the layout of 1.2 this gives 73,773 ``decap_8`` and 8,889 ``decap_4``.

A decap's supply shapes on Metal1 cross every horizontal track of the cell, so a routed Metal1 wire or via
over it would short to a rail. The ECO routes again, incrementally and with antenna repair, every net whose
Metal1 comes closer to a decap's shapes than the technology's Metal1 spacing table allows (0.18 um, or
0.22 um along a run of 1 um or more beside a shape 0.3 um wide). On the layout of 1.2 no net does. The
detailed router keeps signal Metal1 to pin access, so 2,504 Metal1 segments and 2,507 vias of 2,411 nets
reach over a free site, but only by the 0.08 um of a wire end or the 0.145 um of a via's enclosure at the edge
of the next cell, where the decaps hold no shape. ``make decap_check`` repeats both checks on the final
database. The placement trial of ``runs/2026-12-22_decap_eco.rst`` put the decaps in as fill after routing,
and also routed all 2,411 nets again, and read the rule decks and LVS on both.

Die model
~~~~~~~~~

``make droop`` models the core supply for the layout before and after the decaps as one capacitance with its
series resistance (ESR) between the rails at the cells, behind the grid resistance of each rail. The package
feeds it from an ideal 1.08 V board supply, and the power virus draws the current.

- Every cell master of the core is simulated once in AC at 116.64 MHz with the kit's slow models (1.08 V,
  125 C), with every input held at VSS and the outputs open. Each master's supply admittance is multiplied by
  its instance count, and the sum is read as one capacitance with its ESR. A ``sg13g2_decap_8`` gives
  33.8 fF with 3.2 ohm in series, and a ``sg13g2_decap_4`` 17.1 fF with 6.3 ohm.
- Pad cells, pad fillers, corner cells and bond pads are outside the core supply.
- The SRAMs are left out, because an AC simulation of a macro from its netlist reached no quiet operating
  point within 15 minutes. The wells are left out too, since the kit's diode models hold no NWell to
  substrate diode for the standard cells. Both omissions lower the capacitance and raise the resonance.
- The grid resistance of each rail is the current-weighted mean static drop at the cells' supply pins divided
  by the rail's current, from the sign-off run's static analysis.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layout
     - logic cells, nF
     - decaps, nF
     - total, nF
     - ESR, mohm
   * - release 1.2
     - 0.631
     - 0
     - 0.631
     - 19.4
   * - decap ECO
     - 0.631
     - 2.643
     - 3.274
     - 0.75

The grid resistance is 54.1 mohm on VDD and 43.2 mohm on VSS at 32.7 mA per rail.

Virus current
~~~~~~~~~~~~~

- A cycle carries the core's virus power from sign-off (35.4 mW with the SRAMs, without the pads) over
  1.08 V and 116.64 MHz, which is 281 pC.
- The clock part is what each instance draws while every data input stands still, capped at its virus
  power, from the static timer on the layout's netlist and parasitics at the slow corner. It is 179 pC a
  cycle, and leakage adds 0.08 mA. An idle cycle draws the clock part and leakage only.
- The data part is the rest, 101 pC a cycle on average. From cycle to cycle it follows the bit toggles under
  the chip's top in an RTL run of the virus, counted between rising ``clk`` edges, over the frame of 14,580
  cycles around the densest cycle after every channel captures, scaled to the sign-off data part. The
  densest cycle carries 1.66 times the mean.
- Within a cycle, half the clock charge falls evenly over the insertion window after the rising edge (0 to
  1.72 ns) and half after the falling edge. The data charge runs from the earliest clock arrival (1.31 ns) to
  each register's data arrival at the slow corner, so the current follows the share of the 10,263 register
  paths that have not settled.
- The current file holds 400 idle cycles and then the frame, 16 points a cycle.

Package
~~~~~~~

The package is not specified. We assume that each supply pad reaches the board through 1 to 5 nH (3 nH
nominal) and 0.1 ohm. The five pads of a rail are in parallel, so each rail sees a fifth of both.

Droop and resonance
~~~~~~~~~~~~~~~~~~~

The first droop is the largest fall of VDD plus rise of VSS at the cells, in the 64 cycles after the step
from idle and over the whole frame, with the cycle counted from the step. The resonance is the peak of the
impedance that the current source sees. The ripple is the peak-to-peak rail voltage over the last 100 of 600
cycles that alternate a mean virus cycle with an idle cycle, which drives 58.32 MHz. We set no droop target
for the die alone, because the package sets the droop as much as the die.

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 16 12 12 12

   * - layout
     - L per pad, nH
     - droop after the step, mV (cycle)
     - droop over the frame, mV (cycle)
     - resonance, MHz
     - peak, ohm
     - ripple, mV
   * - release 1.2
     - 1
     - 47.1 (50)
     - 49.8 (12,668)
     - 317
     - 4.1
     - 99.9
   * - release 1.2
     - 3
     - 92.4 (50)
     - 103.8 (13,334)
     - 183
     - 12.2
     - 174.1
   * - release 1.2
     - 5
     - 76.6 (57)
     - 84.9 (3,219)
     - 142
     - 20.3
     - 112.1
   * - decap ECO
     - 1
     - 17.1 (56)
     - 19.4 (13,334)
     - 139
     - 0.95
     - 21.0
   * - decap ECO
     - 3
     - 19.1 (0)
     - 21.1 (13,334)
     - 80
     - 2.7
     - 30.9
   * - decap ECO
     - 5
     - 21.1 (2)
     - 21.1 (2)
     - 62
     - 4.5
     - 74.6

Cycle 13,334 is the densest cycle of the frame. The droop depends on how a cycle's charge is spread in time.
If each cycle's whole charge fell inside the 1.72 ns insertion window, the decap ECO would droop by 68 to
72 mV at 1 to 5 nH, and release 1.2 by 139 to 342 mV. We keep that case as a bound only.

For the package we ask for a first droop within 5% of the supply (54 mV) and a resonance more than 10% away
from 116.64 MHz and from 58.32 MHz. Transients run every 0.25 nH, taking the larger droop of two neighbouring
points, and the impedance every 0.05 nH.

- With the decaps the droop stays within 54 mV from 1 to 5 nH, and the resonance is clear up to 1.15 nH and
  from 1.80 to 4.65 nH. The loop inductance per pad must therefore stay below 1.15 nH or lie between 1.80 and
  4.65 nH. The nominal 3 nH (80 MHz) does. At 5 nH the resonance sits 7% above 58.32 MHz and the alternating
  pattern raises the ripple to 74.6 mV.
- Release 1.2 meets the droop limit only at 1 nH. Its worst droop is 205.6 mV at 2 nH, where the resonance
  (225 MHz) comes close to twice the clock and both clock edges of every cycle drive it.

The figures above are those of ``make droop`` in run M, the release run of 1.4, with the power and static drop
of its sign-off run (``runs/2026-12-22_decap_eco.rst``).

Test
----

- Scan: 16 chains from ``rx_data[i]`` to ``tx_data[i]``, stitched by location after global placement and
  balanced within a few flops, all on ``clk`` in test mode. The pad-side multiplexers are in the RTL with their
  chain-end inputs tied low. Flops are swapped to scan flops after the floorplan. No chain ends on a
  synchronizer's first stage.
- Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.
- Memory BIST is started, masked and read over SPI, and must pass on the final netlist in simulation.
- Stuck-at test: single stuck-at faults on every cell pin of the final netlist, collapsed by equivalence, with
  the SRAMs as black boxes whose outputs are unknown. The patterns are applied by scan, one capture pulse each,
  with ``test_mode`` high and ``rst_n`` high throughout. The target is 95% test coverage, which is detected
  faults over all faults less those proved redundant and those that the test protocol cannot reach. Every
  class of fault that keeps the figure lower is listed with its count and cause in the run record.

Spare cells
-----------

The decap ECO fills every free site with decaps, so a fix found after tapeout would find no cell to use and
would need new base layers. The spare ECO (``eco/spare.tcl``, ``make eco_spare``) puts clusters of spare
cells into the decap ECO's routed database in place of decaps and fill, ties their inputs and routes only the
tie nets. No logic cell moves, and no RTL, constraint or logic cell changes.

The count follows from the utilization. The spares may raise the routed utilization to 56.5%, where it still
reads 56%, less a reserve of 400 um2 for the antenna diodes that routing their ties may add. Logic cells and
SRAMs count, decaps and fill do not. On the layout of release 1.4 that allowed 34 clusters. On the layout of
release 1.10, at 56.415% before the spares, it allows 9 clusters (126 cells).

.. list-table:: One cluster, 14 cells and 243 um2
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's scan flop, on no chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - gates
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_4``
     - 1 each
     - gates and a driver
   * - ``sg13g2_tielo``
     - 1
     - holds every input of the cluster low

Every input of a cluster, the flops' ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` included, is on the tie
net ``SPARE_<n>_low``, so each spare flop stays in reset. Outputs are open. The cells are named
``SPARE_<n>_<role>`` and the decaps and fill put back beside them ``SPARE_REFILL_<k>``. A scratch run of
sign-off's timing group on the layout with tied clock pins reported no unclocked register, so the flops are not
put on the clock tree.

Placement
~~~~~~~~~

A cluster takes decap and fill sites in two neighbouring rows within 40 um of its centre. Its cells sit only
where no Metal1 of another net comes within 0.3 um of their outline, so that no routed wire has to move. Each
decap or fill cell under a spare is removed, and what is left of its extent gets decaps and fill again. The
centre of a cluster is the centre of its cells' outline.

The rules set for reach were every register of the 22 one-cycle loops (the accumulators and their decisions,
and the NCO phase) and of the receive units within 150 um (Manhattan) of a cluster, and every logic cell within
300 um. They cannot be met with the count that the utilization allows. The registers are spread further than
the units' areas suggest (the pointer interpreter's over 1.03 x 0.63 mm, each NCO's over up to 0.47 mm), and
on the layout of 1.10 a greedy cover of the free places takes 51 clusters for the registers and 65 in all. The
ECO therefore places each cluster where it reaches the largest share of the registers still out of reach plus
the largest share of the logic cells still out of reach. ``make spare_check`` measures the result on the final
database, and the miss stands in ``signoff/pending``.

.. list-table:: Worst distance to the nearest of the 9 cluster centres, by unit (release 1.10, run U)
   :header-rows: 1

   * - unit
     - cells
     - registers of the loops or receive units, um
     - any cell, um
   * - receive units
     - 2,252
     - 624.8
     - 252.9 (other than those registers)
   * - offset accumulators
     - 867
     - 755.4
     - 581.3
   * - channels 0 to 5, each
     - 957
     - 256.6 to 534.8
     - 417.2 to 923.6
   * - transmit units
     - 2,086
     - \-
     - 905.0
   * - host, BIST and resets
     - 465
     - \-
     - 664.5
   * - gates and buffers without a unit name
     - 52,054
     - \-
     - 926.7

In all, 1,586 of the 2,963 registers lie beyond 150 um (the furthest 755.4 um) and 26,107 of the 63,466 logic
cells beyond 300 um.

Metal-only ECO
~~~~~~~~~~~~~~

No spare has been wired in yet. When a logic change asks for one, it is a script on the released database,
as every ECO here is:

1. Choose spares in the nearest clusters to the logic that changes, and check their drive against the loads.
2. Disconnect each chosen input from ``SPARE_<n>_low`` and connect it to its new net. Connect the outputs.
   Leave every input that is not used on the tie. A flop that is used takes its clock from the nearest leaf
   of the ``clk`` tree within the fanout limit of 8, and its reset from the design's reset net.
3. Destroy the wires of every net whose pins changed, and route them by an incremental global and detailed
   route with antenna repair. Antenna repair places no diode, since that changes the base layers. A net that
   needs one is routed again with a jumper instead.
4. Write the database, netlist, extraction and stream as for any ECO, and sign the layout off with its own
   configuration.

The configuration's ``[frozen]`` table holds the released final DEF as ``start`` and keeps ``ports``,
``clock_tree``, ``pins``, ``pin_order``, ``outline`` and ``base_layers``. The last holds the same cells in the
same places, fill included, which is what keeps every mask below Metal1 (wells, Activ, implants, GatPoly and
Cont) as it was. The ``layers`` key compares wires, vias and fill on the layers that it names, and the database
holds none below Metal1, so it can hold only routing layers that the change must leave alone. ``logic`` is
not kept, because a metal-only change alters the netlist, and the change is proved against its RTL by the
``equiv`` and ``rtl`` checks instead.

Ring ECO
~~~~~~~~

The ring ECO (``eco/ring.tcl``, ``make eco_ring``) runs on the spare ECO's routed database. On the north and
south sides it finds the two TopMetal2 lines of the ring, measures their space, and moves the inner line
toward the core by what is missing to 5.0 um, together with the TopVia2 vias on it (19 strap ends and the
two corners on each side). The TopMetal1 ring and straps reach across the new place, so no TopMetal1 shape
changes, and the inner line keeps 2.0 um from the core's edge. The ECO then checks that each supply's grid is
in one piece.

Its configuration's ``[frozen]`` table holds the spare ECO's final DEF and keeps the netlist, every cell in its
place (``base_layers``), the pins and the outline, and every wire and via from Metal1 to TopVia1. TopMetal1
is left out of ``layers`` because the check counts the TopVia2 vias on it.

The kit's deck runs TM2.bR as a separation between TopMetal2 and its own wide part, and that reports nothing,
even on two lines of 12 um, 3 um apart and 200 um long. ``make wide_space`` therefore measures the rule as the
kit states it, on the drawn and the fill shapes of TopMetal2 in the stream (``scripts/wide_space.py``). Its
failing case, ``make wide_space_fails``, is the spare ECO's stream, where it finds the two spaces of 3.0 um
at (1121.76, 345.38) and (1121.76, 2414.02).

