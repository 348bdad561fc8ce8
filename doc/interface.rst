Barbizon-VTL interface
======================

This document gives everything that is seen at the pins of ``barbizon_chip``
and through its SPI slave. A testbench can be written from it alone, together
with the arithmetic in the specification.

Pins
----

All signal pads are 3.3 V I/O cells of the IHP SG13G2 I/O library. Budgets
count from the clock edge at its pad.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Pad cell
     - Edge
     - Function and timing
   * - ``clk_core``
     - in
     - IOPadIn
     - south, west end
     - core clock, 136 MHz (7.35 ns) in ``func``, 20 MHz in ``shift``
   * - ``rst_n``
     - in
     - IOPadIn
     - south
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - IOPadIn
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - IOPadIn
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``spi_sck``
     - in
     - IOPadIn
     - west
     - SPI clock, at most 10 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - IOPadIn
     - west
     - SPI chip select, active low, 16 ns input delay from ``spi_sck``
   * - ``spi_mosi``
     - in
     - IOPadIn
     - west
     - SPI data in, 16 ns input delay from ``spi_sck``
   * - ``spi_miso``
     - out
     - IOPadTriOut16mA
     - west
     - SPI data out from one flop on the falling edge of ``spi_sck``, 20 ns
       output delay, driven only while ``spi_cs_n`` is low
   * - ``irq_n``
     - out
     - IOPadOut16mA
     - west
     - interrupt, active low, registered on ``clk_core``, 12 ns clock-to-out
   * - ``pps``
     - out
     - IOPadOut16mA
     - west
     - one pulse per second, registered on ``clk_core``, 12 ns clock-to-out
   * - ``fe_clk``
     - in
     - IOPadIn
     - east
     - sample clock from the front end, 16.368 MHz (61.09 ns)
   * - ``fe_i[1:0]``, ``fe_q[1:0]``
     - in
     - IOPadIn
     - east
     - 2-bit samples, 30 ns input delay from ``fe_clk``, minimum 0
   * - ``fe_en``
     - out
     - IOPadOut16mA
     - east
     - front-end enable, equal to ``CTRL.capture_en``, registered on ``clk_core``, 12 ns clock-to-out
   * - ``scan_in[3:0]``
     - in
     - IOPadIn
     - chain 0 west, 1 and 2 north, 3 east
     - scan data in, 20 ns input delay in ``shift``
   * - ``scan_out[3:0]``
     - out
     - IOPadOut16mA
     - chain 0 west, 1 and 2 north, 3 east
     - scan data out, 20 ns output delay in ``shift``, held low outside ``shift``

The 24 supply pads are six ``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss``
(three of each on the north and south edges) and six ``sg13g2_IOPadIOVdd`` and
six ``sg13g2_IOPadIOVss`` (one of each on the north and south edges, two of each
on the east and west edges).

Samples
-------

Each of ``fe_i`` and ``fe_q`` carries a sign-magnitude sample. Bit 1 is the sign
(1 for negative) and bit 0 the magnitude (1 for 3, 0 for 1), so a sample is one
of -3, -1, +1 and +3.

The front end presents a new sample after each rising edge of ``fe_clk``, and
the chip registers it at the next rising edge. The front end starts its stream
at the first rising edge at which it samples ``fe_en`` high. The sample that it
presents after that edge is front-end sample 0. With capture enabled from
reset, ring sample 0 is front-end sample 1, so sample ``j`` of the ring is
front-end sample ``j + 1``. The ring takes no sample before the capture enable
has passed its two-stage synchronizer in the ``fe_clk`` domain.

Samples are counted from ring sample 0 after the latest chip reset or capture
restart. Sample ``t`` lies in block ``t / 1024`` and in filter window
``t / 16368`` (integer division). Block numbers are 24 bits wide and the
sample time that the lanes report is 34 bits wide, so both wrap after
2\ :sup:`34` samples (about 17.5 minutes). Windows keep their length of 16,368
samples across the wrap. A tracking reset after a wrap takes the window from
the wrapped block number, so windows are then counted as if the samples had
started at the wrap.

The host stops and starts capture only with a capture restart. Clearing
``CTRL.capture_en`` alone stops the ``fe_clk`` domain with a partly packed word
held, so the ring loses a sample at the stop and its samples no longer match
the sample count.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Minimum length
     - Effect
   * - chip reset
     - ``rst_n`` low
     - 200 ns with ``fe_clk`` and ``clk_core`` running
     - every register of the chip and the filter SRAM
   * - capture restart
     - ``CTRL.capture_restart`` written 1
     - generated, 16 core cycles after the ``fe_clk`` side has released
     - capture, the ring pointers, the block count, and a tracking reset
   * - tracking reset
     - ``CTRL.track_reset`` written 1
     - generated, 16 core cycles
     - lanes, arbiter, discriminator, filter, spoof monitor, ``CH_EN``, ``DROP``,
       ``LATE``, ``UPDATE_COUNT``, ``RATE_LATENCY``, ``LOS_BANK`` and the filter
       SRAM

The 200 ns of ``rst_n`` cover three ``fe_clk`` periods for the reset
synchronizer of that domain. After ``rst_n`` rises, the host waits 500 ns
before it lowers ``spi_cs_n``, so that both reset synchronizers have released.

While a reset is asserted, no port behind it accepts a transfer. An SPI frame
that is under way while the chip reset asserts is lost. During a tracking
reset, an access to any SRAM window is answered with zero for a read and
dropped for a write, a write to ``CH_EN`` is dropped, and each sets
``STATUS.host_err``. Other registers are served. The first host access after
any reset ends is served normally.

A capture restart holds the ``fe_clk`` domain in reset until its synchronizer
has seen three ``fe_clk`` edges, releases it with the write pointer at 0, and
only then releases the core side. The tracking reset is held throughout, so
``fe_clk`` must run during a capture restart. Lanes wait for the first
complete block. ``STATUS.sample_break`` is set when the restart starts, and a
chip reset does not set it. Because the restart includes a tracking reset,
every channel is disabled and must be set up again.

After a tracking reset alone, ``BLOCK_COUNT`` goes on. Once its
initialization has run (535 core cycles), the filter rejoins at the window
that holds the first sample of the block after the lowest block that the lanes
have passed, so no past window is stepped through. The host waits at least
1,000 core cycles after a tracking reset before it enables a channel.

SPI frame
---------

The SPI slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sck`` and ``spi_miso`` changes on the falling edge. Bits are sent most
significant first. A frame starts with ``spi_cs_n`` falling and ends with it
rising.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write frame
     - Read frame
   * - 8
     - command ``0x00``
     - command ``0x80``
   * - 16
     - word address
     - word address
   * - 8
     - (none)
     - dummy byte, ``spi_miso`` low
   * - 32 each
     - data words
     - data words

Data words are 32 bits, and the address increments after each word, so a frame
can carry a burst. A write takes effect after its 32nd data bit. A frame that
ends inside a word drops that word. Other command values are ignored until the
frame ends. The read of the first word is issued after the last address bit
and is served within 32 core cycles, inside the 108 core cycles of the dummy
byte. Each following word is read when the shift of the word before it starts,
so a read frame of ``n`` words reads ``n + 1`` addresses, and the last word
read is not sent. The host waits at least 200 ns between frames.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Word address
     - Content
     - Access
   * - ``0x0000`` to ``0x003F``
     - registers
     - as listed
   * - ``0x1000`` to ``0x11FF``
     - context SRAM, 256 words of 64 bits
     - read always, write while the channel is released
   * - ``0x2000`` to ``0x27FF``
     - history SRAMs, up to four of 256 words of 64 bits
     - read
   * - ``0x3000`` to ``0x31FF``
     - filter SRAM, 256 words of 48 bits
     - read always, write to parameters and the inactive line-of-sight bank
   * - ``0x4000`` to ``0x40FF``
     - monitor SRAM, 256 words of 32 bits
     - read

A 64-bit SRAM word ``w`` occupies two addresses: ``base + 2w`` holds bits 31:0
and ``base + 2w + 1`` bits 63:32. History SRAM ``h`` word ``w`` is at
``0x2000 + 2(256h + w)``. A filter SRAM word ``w`` is at ``0x3000 + 2w`` (bits
31:0) and ``0x3000 + 2w + 1`` (bits 47:32 in bits 15:0, zero above).

A read of the low half reads the whole SRAM word and keeps the high half. A
read of the high half returns the kept copy without a new SRAM read only if the
host access just before it was the low-half read of the same word, and reads
the SRAM again otherwise. A write of the low half of a context or filter word
is held, and a write of the high half writes the whole word with the held low
half. One held low half serves both windows, so a high-half write with no
low-half write before it uses the last value held (0 after a chip reset). A
refused context write sets ``STATUS.host_err`` at either half, and its low half
is not held. Writes to the history and monitor windows and to unmapped
addresses are ignored without ``STATUS.host_err``, and unmapped addresses read
as zero.

Registers
---------

Fields not listed read as zero. ``W1C`` bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x00``
     - ``ID``
     - R
     - ``0xB1200000 + LANES``
   * - ``0x01``
     - ``CTRL``
     - RW
     - [0] ``capture_en``; [1] ``capture_restart`` (write 1, reads 0);
       [2] ``track_reset`` (write 1, reads 0); [3] ``los_swap`` (write 1,
       reads 1 until the filter has swapped banks)
   * - ``0x02``
     - ``STATUS``
     - W1C
     - [0] ``overrun``; [1] ``sample_break``; [2] ``spoof``; [3] ``late_start``;
       [4] ``update_done``; [5] ``host_err``; [6] ``pps``; [7] ``slot_overrun``;
       [8] ``rate_late``
   * - ``0x03``
     - ``IRQ_EN``
     - RW
     - one enable per ``STATUS`` bit; ``irq_n`` is low while ``STATUS & IRQ_EN``
       is not zero
   * - ``0x04``
     - ``CH_EN``
     - RW
     - one enable per channel, bits above ``6 * LANES - 1`` read zero
   * - ``0x05``
     - ``CH_BUSY``
     - R
     - channel in use: ``CH_EN[c]``, or the channel is in its lane's block set
       or dump register, in the discriminator, or was enabled during a
       filter update that is still running
   * - ``0x06``
     - ``DROP``
     - R
     - channel dropped by the spoof monitor
   * - ``0x07``
     - ``LATE``
     - R
     - channel first seen by its lane after its start block had passed, cleared
       when the channel is enabled again and by a tracking reset
   * - ``0x08``
     - ``BLOCK_COUNT``
     - R
     - [23:0] number of complete blocks in the ring since the restart
   * - ``0x09``
     - ``UPDATE_COUNT``
     - R
     - [15:0] filter updates completed; [31:16] window number of the last one
       modulo 2\ :sup:`16`, counted as in Samples, also after a reset
   * - ``0x0A``
     - ``RATE_LATENCY``
     - R
     - [15:0] the worst update latency since reset, [31:16] the last one, in core
       cycles from the completion of the window to the last rate word,
       saturating at 65,535
   * - ``0x0B``
     - ``SPOOF_K``
     - RW
     - [15:0] drift term of the sequential test, unsigned Q8.8
   * - ``0x0C``
     - ``SPOOF_H``
     - RW
     - [15:0] threshold of the sequential test, unsigned Q8.8, reset value ``0xFFFF``
   * - ``0x0D``
     - ``LOS_BANK``
     - R
     - [0] the line-of-sight bank that updates read, 0 after a chip or tracking reset
   * - ``0x10``
     - ``TIME_COUNT``
     - R
     - core cycles since the last second
   * - ``0x11``
     - ``TIME_SECONDS``
     - R
     - seconds counted
   * - ``0x12``
     - ``TIME_PERIOD``
     - RW
     - core cycles per second minus one, reset value 135,999,999
   * - ``0x13``
     - ``TIME_STEP``
     - W
     - a signed step added once to ``TIME_COUNT`` (phase adjustment), reads zero
   * - ``0x14``
     - ``TIME_RATE``
     - RW
     - signed rate adjustment in units of 2\ :sup:`-32` cycle per cycle
   * - ``0x15``
     - ``PPS_WIDTH``
     - RW
     - core cycles for which ``pps`` is high, reset value 13,600,000
   * - ``0x16``
     - ``TIME_LATCH``
     - R
     - ``TIME_COUNT`` in the first cycle in which ``BLOCK_COUNT`` held the value
       in ``TIME_LATCH_BLOCK``
   * - ``0x17``
     - ``TIME_LATCH_BLOCK``
     - R
     - [23:0] ``BLOCK_COUNT`` after the boundary that the core saw last, which is the block that starts there

Channels
--------

Channel ``c`` is served by lane ``c / 6``. Its context occupies words ``8c`` to
``8c + 7`` of the context SRAM, its history 32 words of history SRAM ``c / 8``
from word ``32 (c mod 8)``, its monitor slot words ``8c`` to ``8c + 7`` of the
monitor SRAM, and its line-of-sight data and measurement slots the filter SRAM
words given in the specification.

To start a channel the host:

1. waits until ``CH_BUSY[c]`` is 0,
2. writes the eight context words, with a start block ``B`` that is not below
   the ``BLOCK_COUNT`` at which the enable will be written, and both rate sets
   with apply block ``B``,
3. writes the channel's line-of-sight data into the inactive bank and sets
   ``CTRL.los_swap`` (or writes both banks before the first update),
4. sets ``CH_EN[c]``.

The lane runs the channel first on block ``B``. A channel enabled while
``BLOCK_COUNT`` is ``K`` is first seen by its lane at block ``K``. If ``B`` lies
before that block (``(K - B) mod 2^24`` from 1 to ``2^23``), the channel does
not run, ``LATE[c]`` and ``STATUS.late_start`` are set, and the host must
disable and set up the channel again. Clearing ``CH_EN[c]`` stops the channel
at the end of the block that its lane is processing. ``CH_BUSY[c]`` falls once
the lane, the discriminator and the filter hold nothing of the channel, and
both measurement slots of the channel are invalid from then on.

The discriminator counts the history words written per channel, but no
register shows the count in this revision. The epoch field of each history
word tells the host which words have been written since the enable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host write to either half of a context word while ``CH_BUSY[c]`` is 1
     - dropped, ``STATUS.host_err`` set
   * - host sets ``CH_EN[c]`` while ``CH_BUSY[c]`` is 1 and ``CH_EN[c]`` is 0
     - the bit stays 0, ``STATUS.host_err`` set
   * - host writes ``CH_EN`` during a tracking reset
     - dropped, ``STATUS.host_err`` set
   * - host write to the history or monitor window outside a tracking reset
     - ignored, no error
   * - host read of a context word that a lane or the filter writes in the same cycle
     - the host is served first and reads the old value
   * - host write to the active line-of-sight bank, to the state or covariance
     - dropped, ``STATUS.host_err`` set
   * - ``CTRL.los_swap`` set during an update
     - the swap happens at the start of the next update
   * - a measurement of window ``w`` while the filter's next update is ``n``,
       with ``w`` neither ``n`` nor ``n + 1``, or ``w = n`` during update ``n``
     - dropped, ``STATUS.slot_overrun`` set
   * - two measurements of one channel in one window
     - the later one replaces the earlier one
   * - no measurement of an enabled channel in a window
     - the update skips that channel
   * - host write to ``CTRL`` with both ``capture_restart`` and ``track_reset``
     - a capture restart
   * - ``capture_restart`` or ``track_reset`` written while a capture restart runs
     - ignored, ``STATUS.sample_break`` is not set again
   * - host write to ``CTRL`` with a reset and ``los_swap``
     - the reset first, then the swap at the filter's first window after it,
       from bank 0
   * - status event in the cycle that the host clears that bit
     - the bit stays set
   * - at a load of a running channel, the chosen rate set is eligible, its
       apply block is 16 or more blocks behind the block and is not ``B``
     - the lane uses that set and ``STATUS.rate_late`` is set
