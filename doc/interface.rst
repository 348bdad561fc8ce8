Barbizon-VTL interface
======================

``barbizon_chip`` takes 2-bit I/Q samples from an RF front end on the front
end's own clock, is configured and read by a host through an SPI slave, and
drives a 1PPS output and an interrupt. Its three clocks (``clk_core`` at
136 MHz, ``fe_clk`` at 16.368 MHz and ``spi_sck`` at up to 10 MHz) are
asynchronous to each other. The arithmetic of the units and the formats of
the SRAM words are given in the specification and in the navigation filter
document. ``LANES`` is 4, so the chip has 24 channels and three history SRAMs.
With ``LANES`` = 5 the chip has 30 channels, the channel fields of ``CH_EN``,
``CH_BUSY``, ``DROP`` and ``LATE`` are [29:0], and a fourth history SRAM
lies at ``0x2600`` to ``0x27FF``.

Pins
----

Every signal pad is a 3.3 V cell of the IHP SG13G2 I/O library. Timing is
counted from the clock edge at its pad, and the derivation of each figure is
in Timing constraints, section Ports. The column Board gives the board load
that each output may carry and the drive that the timing assumes at each
input: these are requirements on the module that carries the chip, and the
timing holds only within them. ``spi_miso`` is held to 9.5 pF because the
kit characterizes its tri-state pad to 10 pF of net load, which counts the pad
pin's own 0.24 to 0.25 pF.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Pad cell
     - Edge
     - Board
     - Function and timing
   * - ``clk_core``
     - in
     - IOPadIn
     - south, west end
     - driven as by ``sg13g2_buf_8``
     - core clock, 136 MHz (7.35 ns) in ``func``, 20 MHz in ``shift``
   * - ``rst_n``
     - in
     - IOPadIn
     - south
     - driven as by ``sg13g2_buf_8``
     - chip reset, active low, asynchronous, synchronized in each clock
       domain
   * - ``test_mode``
     - in
     - IOPadIn
     - south
     - driven as by ``sg13g2_buf_8``
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - IOPadIn
     - south
     - driven as by ``sg13g2_buf_8``
     - 0 in ``func``, 1 in ``shift``
   * - ``spi_sck``
     - in
     - IOPadIn
     - west
     - driven as by ``sg13g2_buf_8``
     - SPI clock, at most 10 MHz, low between frames (mode 0)
   * - ``spi_cs_n``
     - in
     - IOPadIn
     - west
     - driven as by ``sg13g2_buf_8``
     - SPI chip select, active low, 16 ns input delay from ``spi_sck``
   * - ``spi_mosi``
     - in
     - IOPadIn
     - west
     - driven as by ``sg13g2_buf_8``
     - SPI data in, 16 ns input delay from ``spi_sck``
   * - ``spi_miso``
     - out
     - IOPadTriOut16mA
     - west
     - at most 9.5 pF load
     - SPI data out, registered on the falling edge of ``spi_sck``, 20 ns
       output delay, driven while ``spi_cs_n`` is low and high-impedance
       otherwise
   * - ``irq_n``
     - out
     - IOPadOut16mA
     - west
     - at most 10 pF load
     - interrupt, active low, registered on ``clk_core``, 12 ns clock-to-out
   * - ``pps``
     - out
     - IOPadOut16mA
     - west
     - at most 10 pF load
     - 1PPS, active high, registered on ``clk_core``, 12 ns clock-to-out
   * - ``fe_clk``
     - in
     - IOPadIn
     - east
     - driven as by ``sg13g2_buf_8``
     - sample clock from the front end, 16.368 MHz (61.09 ns)
   * - ``fe_i[1:0]``, ``fe_q[1:0]``
     - in
     - IOPadIn
     - east
     - driven as by ``sg13g2_buf_8``
     - samples, 30 ns input delay from the rising edge of ``fe_clk``, minimum 0
   * - ``fe_en``
     - out
     - IOPadOut16mA
     - east
     - at most 10 pF load
     - front-end enable, equal to ``CTRL.capture_en``, registered on
       ``clk_core``, 12 ns clock-to-out
   * - ``scan_in[3:0]``
     - in
     - IOPadIn
     - chain 0 west, 1 and 2 north, 3 east
     - driven as by ``sg13g2_buf_8``
     - scan data in, 20 ns input delay in ``shift``
   * - ``scan_out[3:0]``
     - out
     - IOPadOut16mA
     - chain 0 west, 1 and 2 north, 3 east
     - at most 10 pF load
     - scan data out, 20 ns output delay in ``shift``, low while ``scan_en``
       is low

The 24 supply pads are six ``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss``
(three of each on the north and south edges) and six ``sg13g2_IOPadIOVdd`` and
six ``sg13g2_IOPadIOVss`` (one of each on the north and south edges, two of each
on the east and west edges).

In ``shift`` all flops are clocked by ``clk_core``, the resets are held
inactive and the clock gates are open. The four chains shift on the rising edge
of ``clk_core`` from ``scan_in[k]`` to ``scan_out[k]``, and their lengths
differ by at most one flop. The flop order of each chain is written by the
flow as a hand-off view.

Samples
-------

Each of ``fe_i`` and ``fe_q`` carries a sign-magnitude sample. Bit 1 is the
sign (1 for negative) and bit 0 the magnitude (1 for 3, 0 for 1), so a sample
is one of -3, -1, +1 and +3.

The front end presents a new sample after each rising edge of ``fe_clk``, and
the chip registers it at the next rising edge. The front end starts its stream
at the first rising edge at which it samples ``fe_en`` high, and the sample
that it presents after that edge is front-end sample 0. The ring takes no
sample before the capture enable has passed its two-stage synchronizer in the
``fe_clk`` domain, so with capture enabled from reset, ring sample 0 is
front-end sample 1 and ring sample ``j`` is front-end sample ``j + 1``. Because
the front end and the synchronizer sample the enable at different points, an
``fe_clk`` edge that falls within the few nanoseconds between the two can move
this offset by one sample.

Samples are counted from ring sample 0 after the latest chip reset or capture
restart. Sample ``t`` lies in block ``t / 1024`` and in filter window
``t / 16368`` (integer division). Block numbers are 24 bits wide and the
sample time that the lanes report is 34 bits wide, so both wrap after
2\ :sup:`34` samples (about 17.5 minutes). Windows keep their length of 16,368
samples across the wrap. A tracking reset after a wrap takes the window from
the wrapped block number, so windows are then counted as if the samples had
started at the wrap.

Capture is stopped and started only with a capture restart. Any write to
``CTRL`` sets ``capture_en`` to bit 0 of the written word, so the host writes
bit 0 as 1 in every ``CTRL`` write while capture runs. Clearing
``capture_en`` without a restart stops the ``fe_clk`` domain with a partly
packed word held, so the ring loses a sample at the stop and its samples no
longer match the sample count.

SPI frame
---------

The SPI slave uses mode 0. ``spi_mosi`` is sampled on the rising edge of
``spi_sck`` and ``spi_miso`` changes on the falling edge, most significant bit
first. A frame starts with ``spi_cs_n`` falling and ends with it rising.
``spi_cs_n`` falls at least half an SPI period before the first rising edge of
``spi_sck`` and rises at least half a period after the last falling edge, and
the host leaves at least 200 ns between frames.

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
     - dummy byte, ``spi_mosi`` ignored
   * - 32 each
     - data words
     - data words

Data words are 32 bits, and the address increments by one after each word
(wrapping from ``0xFFFF`` to ``0x0000``), so a frame can carry a burst. A frame
with any other command is ignored until it ends. ``spi_miso`` is low in all
bits of a frame that are not read data.

A write is passed to the core at the rising edge of its 32nd data bit and
takes effect about four core cycles later for a register. A frame that ends
inside a word drops that word. The read of the first word is issued after the
last address bit. A window access, read or write, is granted within 32 core
cycles, which is the bound of the filter SRAM, the slowest window (Navigation
filter, section Host access), and every access is acknowledged within 40 core
cycles of the ``spi_sck`` edge that passes it to the core. A read word is
therefore ready well inside the 108 core cycles of the dummy byte. The next
address is read at the last rising edge of the dummy byte and of every data
word, the frame's last included, so a read frame of ``n`` words reads
``n + 2`` addresses and the last two are not sent. Apart from
``STATUS.host_err`` during a tracking reset, no read changes a register or an
SRAM.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Word address
     - Content
     - Access
   * - ``0x0000`` to ``0x003F``
     - registers
     - as listed under Registers
   * - ``0x1000`` to ``0x11FF``
     - context SRAM, 256 words of 64 bits
     - read, write while the channel is not busy
   * - ``0x2000`` to ``0x25FF``
     - history SRAMs 0 to 2, 256 words of 64 bits each
     - read
   * - ``0x3000`` to ``0x31FF``
     - filter SRAM, 256 words of 48 bits
     - read, write to the parameters and the inactive line-of-sight bank
   * - ``0x4000`` to ``0x40FF``
     - monitor SRAM, 256 words of 32 bits
     - read

A 64-bit SRAM word ``w`` occupies two addresses, ``base + 2w`` for bits 31:0
and ``base + 2w + 1`` for bits 63:32. History SRAM ``h`` word ``w`` is at
``0x2000 + 2(256h + w)``. ``0x2600`` to ``0x27FF`` hold history SRAM 3 with
five lanes and are unmapped with four. Filter SRAM word ``w`` is at
``0x3000 + 2w`` (bits 31:0) and ``0x3000 + 2w + 1`` (bits 47:32 in bits 15:0,
zero above). The word formats are in the specification, sections Context
words, Discriminator and Spoof monitor, and in Navigation filter, section
Filter SRAM map.

A read of the low half reads the whole SRAM word and keeps its high half. A
read of the high half returns the kept copy, without a new SRAM read, only if
the host access just before it was the low-half read of the same word, and
reads the SRAM again otherwise. A write of the low half of a context or filter
word is held, and a write of the high half writes the whole word with the held
low half. For the filter SRAM, bits 31:16 of the high half are ignored. One
held low half serves both windows, so a high-half write with no low-half write
before it uses the last value held (0 after a chip reset).

Registers at ``0x0E``, ``0x0F`` and ``0x18`` to ``0x3F`` and all addresses
outside the map read as zero. Writes to them, to read-only registers, and
(outside a tracking reset) to the history and monitor windows are ignored and
set no status bit.

Registers
---------

Fields not listed read as zero and ignore writes. The reset column gives the
value after a chip reset, and the last column names the other resets that
restore it (a capture restart includes a tracking reset).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Chip reset
     - Also reset by
     - Fields
   * - ``0x00``
     - ``ID``
     - R
     - ``0xB1200004``
     -
     - ``0xB1200000 + LANES``
   * - ``0x01``
     - ``CTRL``
     - RW
     - 0
     -
     - commands and capture enable (table below)
   * - ``0x02``
     - ``STATUS``
     - W1C
     - 0
     -
     - event bits (table below), each cleared by writing 1
   * - ``0x03``
     - ``IRQ_EN``
     - RW
     - 0
     -
     - [8:0] one enable per ``STATUS`` bit
   * - ``0x04``
     - ``CH_EN``
     - RW
     - 0
     - tracking reset
     - [23:0] one enable per channel
   * - ``0x05``
     - ``CH_BUSY``
     - R
     - 0
     - tracking reset
     - [23:0] channel in use (see Channels)
   * - ``0x06``
     - ``DROP``
     - R
     - 0
     - tracking reset
     - [23:0] channel dropped by the spoof monitor, cleared when the channel
       is enabled again
   * - ``0x07``
     - ``LATE``
     - R
     - 0
     - tracking reset
     - [23:0] channel first seen by its lane after its start block had
       passed, cleared when the channel is enabled again
   * - ``0x08``
     - ``BLOCK_COUNT``
     - R
     - 0
     - capture restart
     - [23:0] complete blocks in the ring since the restart, modulo 2\ :sup:`24`
   * - ``0x09``
     - ``UPDATE_COUNT``
     - R
     - 0
     - tracking reset
     - [15:0] filter updates completed, [31:16] window number of the last one
       modulo 2\ :sup:`16`, counted as in Samples
   * - ``0x0A``
     - ``RATE_LATENCY``
     - R
     - 0
     - tracking reset
     - [15:0] worst update latency since reset, [31:16] latency of the last
       update, in core cycles from the completion of the window to the grant
       of the last rate word, saturating at 65,535
   * - ``0x0B``
     - ``SPOOF_K``
     - RW
     - 0
     -
     - [15:0] drift term of the sequential test, unsigned Q8.8
   * - ``0x0C``
     - ``SPOOF_H``
     - RW
     - ``0xFFFF``
     -
     - [15:0] threshold of the sequential test, unsigned Q8.8
   * - ``0x0D``
     - ``LOS_BANK``
     - R
     - 0
     - tracking reset
     - [0] line-of-sight bank that updates read
   * - ``0x10``
     - ``TIME_COUNT``
     - R
     - 0
     -
     - core cycles since the start of the second, 0 to ``TIME_PERIOD``
   * - ``0x11``
     - ``TIME_SECONDS``
     - R
     - 0
     -
     - seconds counted, modulo 2\ :sup:`32`
   * - ``0x12``
     - ``TIME_PERIOD``
     - RW
     - 135,999,999
     -
     - core cycles per second minus one
   * - ``0x13``
     - ``TIME_STEP``
     - W
     - 0
     -
     - signed step added once to ``TIME_COUNT``, reads zero
   * - ``0x14``
     - ``TIME_RATE``
     - RW
     - 0
     -
     - signed rate adjustment in units of 2\ :sup:`-32` count per cycle
   * - ``0x15``
     - ``PPS_WIDTH``
     - RW
     - 13,600,000
     -
     - core cycles for which ``pps`` is high, 0 for no pulse; a write takes
       effect at the next pulse
   * - ``0x16``
     - ``TIME_LATCH``
     - R
     - 0
     -
     - ``TIME_COUNT`` in the first cycle in which ``BLOCK_COUNT`` held the
       value in ``TIME_LATCH_BLOCK``
   * - ``0x17``
     - ``TIME_LATCH_BLOCK``
     - R
     - 0
     -
     - [23:0] ``BLOCK_COUNT`` after the last block boundary seen by the core,
       which is the number of the block that starts there

.. list-table:: ``CTRL`` fields
   :header-rows: 1

   * - Bit
     - Field
     - Write
     - Read
   * - 0
     - ``capture_en``
     - taken from every write, drives ``fe_en``
     - last value written
   * - 1
     - ``capture_restart``
     - 1 starts a capture restart
     - 0
   * - 2
     - ``track_reset``
     - 1 starts a tracking reset, unless bit 1 is also 1
     - 0
   * - 3
     - ``los_swap``
     - 1 requests a line-of-sight bank swap, 0 has no effect
     - 1 until the filter has swapped the banks

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``overrun``
     - a lane still has work for block ``k`` while ``(BLOCK_COUNT - k) mod
       2^24`` lies between 3 and ``2^23 - 1``, once per block of the lane
   * - 1
     - ``sample_break``
     - a capture restart starts (not at a chip reset)
   * - 2
     - ``spoof``
     - the spoof monitor drops a channel
   * - 3
     - ``late_start``
     - a ``LATE`` bit is set
   * - 4
     - ``update_done``
     - a filter update completes
   * - 5
     - ``host_err``
     - a host access is refused (see Where requests meet)
   * - 6
     - ``pps``
     - ``TIME_COUNT`` wraps; set in the cycle after ``pps`` rises, at every
       wrap, also with ``PPS_WIDTH`` = 0
   * - 7
     - ``slot_overrun``
     - a measurement is dropped because its window is not one that the
       filter can take
   * - 8
     - ``rate_late``
     - a lane loads a running channel with an eligible rate set whose apply
       block is 16 or more blocks behind and is not the start block

``irq_n`` is registered, and it is low from the core cycle after a ``STATUS``
bit and its ``IRQ_EN`` bit are both 1 until the cycle after no such pair
remains.

``TIME_COUNT`` runs from 0 to ``TIME_PERIOD`` and then wraps, increments
``TIME_SECONDS`` and starts a pulse. ``pps`` rises at the clock edge at which
``TIME_COUNT`` wraps. A positive ``TIME_RATE`` adds one count whenever its
32-bit fraction carries, so the second becomes shorter, and a negative one
removes a count at each borrow. An adjustment that falls due in the cycle of
the wrap is kept: a carry at ``TIME_PERIOD`` wraps the count to 1, a borrow
holds it at ``TIME_PERIOD`` one cycle more, and the wrap increments
``TIME_SECONDS`` and starts a pulse either way. A ``TIME_STEP`` value ``s``
must lie between ``-TIME_PERIOD`` and ``TIME_PERIOD``. It is added to the count
two core cycles after the write, or three when a rate adjustment falls due
then. A step past the end of the second wraps the count, increments
``TIME_SECONDS`` and starts a pulse, and a step back across zero decrements
``TIME_SECONDS`` without a pulse. A ``TIME_PERIOD`` written below the current
count wraps the count in the next cycle like any wrap, so ``TIME_SECONDS``
increments and a pulse starts. A wrap during a pulse starts a new pulse of
``PPS_WIDTH`` cycles, so ``pps`` stays high while ``PPS_WIDTH`` exceeds
``TIME_PERIOD`` (with ``TIME_PERIOD`` = 0 every cycle wraps). ``TIME_LATCH``
trails the last sample of the block at the pins by a fixed pipeline of a few
``fe_clk`` and core cycles and by up to one core cycle of synchronizer delay,
so the difference of two latches gives the core cycles between two block
boundaries to within two cycles.

Channels
--------

Channel ``c`` is served by lane ``c / 6``. Its context occupies words ``8c`` to
``8c + 7`` of the context SRAM, its history 32 words of history SRAM ``c / 8``
from word ``32 (c mod 8)``, its monitor slot words ``8c`` to ``8c + 7`` of the
monitor SRAM, and its line-of-sight data words ``64 + 2c`` and ``65 + 2c``
(bank 0) or ``128 + 2c`` and ``129 + 2c`` (bank 1) of the filter SRAM. Context
words 192 to 255 and monitor words 192 to 255 belong to no channel.

To start a channel the host:

1. waits until ``CH_BUSY[c]`` is 0,
2. writes the eight context words, with a start block ``B`` that is not below
   the ``BLOCK_COUNT`` at which the enable will be written, and both rate sets
   with apply block ``B``,
3. writes the channel's line-of-sight data into the inactive bank and sets
   ``CTRL.los_swap``, waiting for it to read 0 before the next bank write (or
   writes both banks before the first update),
4. sets ``CH_EN[c]``.

The lane runs the channel first on block ``B``. A channel enabled while
``BLOCK_COUNT`` is ``K`` is first seen by its lane at block ``K``, or at an
earlier block if the lane lags the capture. If ``B`` lies before the block at
which the lane first sees the channel (``(k - B) mod 2^24`` from 1 to
``2^23``), the channel does not run, ``LATE[c]`` and ``STATUS.late_start`` are
set, and the host must disable the channel and set it up again. A start block
of ``K`` or later therefore always runs.

The rates of filter update ``n`` apply from block ``b(n) + 3`` (Specification,
Navigation filter), and the host's initial sets until the first of them
applies. When a channel's start block lies at or after the apply block of the
first update that writes the channel, the channel runs from ``B`` with that
update's rates and never with the host's.

Clearing ``CH_EN[c]`` stops the channel at the end of the block that its lane
is processing. ``CH_BUSY[c]`` is 1 while ``CH_EN[c]`` is 1, while the channel
is in its lane's block set or dump register or in the discriminator, and while
a filter update that ran when the channel was enabled has not ended. Once it
falls, no unit holds or writes anything of the channel, and both of its
measurement slots are invalid.

The discriminator counts the history words written per channel, but no
register shows the count. The epoch field of each history word tells the host
which words have been written since the enable.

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
     - all registers of the chip, and the filter SRAM through the filter's
       initialization
   * - capture restart
     - ``CTRL.capture_restart`` written 1
     - generated, until the ``fe_clk`` side has seen three ``fe_clk`` edges,
       then 16 core cycles
     - the ``fe_clk`` domain, the ring pointers, ``BLOCK_COUNT``, and a
       tracking reset
   * - tracking reset
     - ``CTRL.track_reset`` written 1
     - generated, 16 core cycles
     - lanes, arbiter, discriminator, filter and spoof monitor, the registers
       so marked under Registers, and the filter SRAM through the filter's
       initialization
   * - SPI frame reset
     - ``spi_cs_n`` high
     - 200 ns between frames
     - the ``spi_sck`` frame decoder, shift registers and ``spi_miso``
       register, but not the word held for the core

The chip reset takes effect two clock edges after ``rst_n`` falls in each
domain, at most 14.7 ns later in the core and 122.2 ns later on the ``fe_clk``
side, or one edge later where ``rst_n`` falls within a setup time of an edge.
The 200 ns of ``rst_n`` cover three ``fe_clk`` periods. After ``rst_n`` rises,
the host waits 500 ns before it lowers ``spi_cs_n``, so that both reset
synchronizers have released. The ring, context, history and monitor SRAMs keep
their contents through all resets, and an SRAM write under way when ``rst_n``
falls is completed.

While a reset is asserted, no port behind it accepts a transfer. An SPI frame
that is under way while the chip reset asserts is lost, and the SPI slave
ignores the rest of it up to the rise of ``spi_cs_n``, also where the host
clocks on after ``rst_n`` has risen. A frame that starts while ``rst_n`` is low
is taken whole or not at all. During a tracking reset, an access to any SRAM
window is answered with zero for a read and dropped for a write, a low half
included, which is not held, a write to ``CH_EN`` is dropped, and each sets
``STATUS.host_err``. Other registers are served. The first host access after
any reset ends is served normally.

A capture restart holds the ``fe_clk`` domain in reset until its synchronizer
has seen three ``fe_clk`` edges, releases it with the write pointer at 0, and
releases the core side 16 core cycles later. The tracking reset is held for the
whole restart, so ``fe_clk`` must run during a capture restart. Lanes then wait
for the first complete block. Which front-end sample becomes ring sample 0 is
not defined, and ``TIME_LATCH`` gives the core time of each block boundary.
``STATUS.sample_break`` is set when the restart starts. Because the restart
includes a tracking reset, all channels are disabled and must be set up again.

After a tracking reset alone, ``BLOCK_COUNT`` goes on. The filter's
initialization takes 535 core cycles, and the filter then rejoins at the window
that holds the first sample of the block after the lowest block that the lanes
have passed, so no past window is stepped through. The filter parameters are
back at their defaults, and both line-of-sight banks are zero. The host waits
at least 1,000 core cycles after a tracking reset before it enables a channel.

Where requests meet
-------------------

The host's accesses reach the core one at a time. Two reads are at least 8 SPI
bits (800 ns) apart, any access follows a write by at least 24 SPI bits
(2.4 us), and each is acknowledged within 40 core cycles (SPI frame), long
before the next one arrives. No two host accesses therefore overlap, and a tracking reset, or a capture restart with ``fe_clk``
running (at most about 0.6 us), has ended before the access that follows its
``CTRL`` write. The cases below are all the others in which two requests meet
on one address, register or SRAM port. The last column names the testbench
that checks the outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Checked by
   * - status event in the cycle that the host clears that bit
     - the bit stays set
     - ``tb_host``
   * - ``LATE[c]`` set by the lane in the cycle that a new enable clears it
     - the bit stays set
     - no test
   * - host sets ``CH_EN[c]`` while ``CH_BUSY[c]`` is 1 and ``CH_EN[c]`` is 0
     - the bit stays 0, the other bits of the write take effect,
       ``STATUS.host_err`` set
     - ``tb_host``
   * - host writes ``CH_EN`` during a tracking reset
     - dropped, ``STATUS.host_err`` set
     - ``tb_host``
   * - host access to an SRAM window during a tracking reset, including the
       two extra addresses that a read frame reads after its last word
     - a read returns zero, a write is dropped, ``STATUS.host_err`` set
     - ``tb_host``
   * - window access under way when a tracking reset starts
     - cannot occur, because the reset starts from the host's own completed
       ``CTRL`` write. The access would be abandoned, a read would return
       zero, and ``STATUS.host_err`` would be set.
     - unreachable
   * - host write to ``CTRL`` with both ``capture_restart`` and ``track_reset``
     - a capture restart
     - no test
   * - ``capture_restart`` or ``track_reset`` written while a capture restart
       waits for a stopped ``fe_clk``
     - ignored, ``STATUS.sample_break`` is not set again
     - no test
   * - host write to ``CTRL`` with a reset and ``los_swap``
     - the reset first, then the swap at the filter's first window after it,
       from bank 0
     - ``rejoin``
   * - ``CTRL.los_swap`` set during an update
     - the swap happens at the start of the next update or window step
     - no test
   * - ``CTRL.los_swap`` written 1 while an earlier request is pending
     - one swap
     - no test
   * - ``CTRL.los_swap`` written 1 in the cycle that the filter completes an
       earlier swap
     - the new request stays pending and swaps the banks again at the next
       update
     - no test
   * - host write to either half of a context word while ``CH_BUSY[c]`` is 1
     - dropped, the low half not held, ``STATUS.host_err`` set
     - ``tb_host``
   * - host read of a context word that a lane or the filter writes in the
       same cycle
     - the host is served first and reads the old value
     - ``cases``, as either value
   * - host read of a history word that the discriminator writes in the same
       cycle
     - the discriminator writes first and the host reads the new value
     - ``disc_tb``
   * - host read of a monitor word while the spoof monitor checks a channel
     - the read is served before the check starts or after it ends, never
       between its writes
     - ``spoof_tb``
   * - host read of a monitor slot while the monitor clears it for a new
       enable
     - the read is served between the clearing writes, so each word reads as
       its old value or as zero
     - ``spoof_tb``
   * - host write to the active line-of-sight bank, the state, the covariance,
       the measurement slots or an unused filter word
     - dropped, ``STATUS.host_err`` set at the high half
     - ``tb_host``, ``nav_tb``
   * - host writes to filter parameters during an update or the
       initialization, any number and in any order
     - each is granted at once and written to the parameter when the filter is
       idle, the last write of a word winning, so the running update uses the
       old values and a read before then returns the old value (Navigation
       filter, section Host access)
     - ``tb_host_path``
   * - host write to the inactive line-of-sight bank behind a held parameter
       write
     - written at once, outside the initialization
     - ``tb_host_path``
   * - an access passed to the core while the one before it is still pending
     - cannot occur within the bounds above. The later access would be
       dropped and the pending one served unchanged.
     - ``tb_host_path``, with the acknowledge held off
   * - host write to the inactive line-of-sight bank while ``CTRL.los_swap``
       reads 1
     - the order is free, so the write goes to whichever bank is inactive
       when it is granted, and that bank may become active before the write
       lands. The host waits for ``los_swap`` to read 0.
     - no test
   * - host read of the filter SRAM during an update
     - the SRAM contents in the cycle of the read, which may mix state before
       and after the update
     - no test
   * - a measurement of window ``w`` while the filter's next update is ``n``,
       with ``w`` neither ``n`` nor ``n + 1``, or ``w = n`` during update ``n``
     - dropped, ``STATUS.slot_overrun`` set
     - ``nav_tb``, for ``w = n + 3``
   * - two measurements of one channel in one window
     - the later one replaces the earlier one
     - ``nav_tb``
   * - no measurement of an enabled channel in a window
     - the update skips that channel
     - ``cases``
   * - window ``n + 1`` complete by its channels before update ``n`` starts
       or while it runs
     - update ``n`` applies no channel after the one in progress, discards
       the rest of its measurements and writes its rates, so update
       ``n + 1`` follows within the 8,000-cycle bound
     - ``rate_series``
   * - at a load of a running channel, the chosen rate set is eligible, its
       apply block is 16 or more blocks behind the block and is not ``B``
     - the lane uses that set and ``STATUS.rate_late`` is set
     - no test
   * - a lane's read of a rate set that the filter writes in the same cycle
     - the context port serves one first, so the lane reads the old or the new
       word whole. The set being written applies from a later block, so the
       block runs with the same rates either way: with the older set, or with
       no eligible set with the rates of the channel's previous block
     - ``rate_tb``, every block's rates
   * - a block boundary between the reads of ``TIME_LATCH`` and
       ``TIME_LATCH_BLOCK``
     - the two values belong to different boundaries, so the host reads
       ``TIME_LATCH_BLOCK`` before and after ``TIME_LATCH`` and repeats on a
       mismatch
     - no test
