Barbizon-VTL specification
==========================

Barbizon-VTL is the baseband of a GNSS timing receiver. It takes 2-bit complex
samples of the GPS L1 C/A signal at 16.368 Msps from an external front end,
correlates up to ``6 * LANES`` channels against local code and carrier
replicas, turns each 1 ms code epoch into code, carrier and power
measurements, and closes all tracking loops through one 8-state navigation
filter (vector tracking). A spoof monitor tests every channel's innovations
and drops channels that fail. A host configures and reads the chip over SPI.
A time counter drives a 1PPS output.

The chip is one flat level, ``barbizon``, in IHP SG13G2. The top module
``barbizon_chip`` holds the 48 pads and one ``barbizon_core``. The core clock
runs at 136 MHz. ``LANES`` is 4 unless the sizing section says otherwise.

Pins, registers, the SPI frame and the address map are in the interface
document. The navigation filter's microarchitecture and microprogram are in
the filter document. The design review's findings are listed in the design
review document.

.. toctree::

   interface
   filter
   design_review
   verification

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - capture
     - ``bz_capture``
     - ``fe_clk``, ``clk_core``
     - input registers, packer, ring writes, Gray block field and its synchronizer, block count
   * - arbiter
     - ``bz_arbiter``
     - ``clk_core``
     - ring read ports and the context SRAM port
   * - lane
     - ``bz_lane``, ``LANES`` copies
     - ``clk_core``
     - carrier and code NCOs, C/A code, early, prompt and late correlators, six channels in turn
   * - discriminator
     - ``bz_disc``
     - ``clk_core``
     - measurements from dumps, history writes
   * - navigation filter
     - ``bz_nav``
     - ``clk_core``
     - measurement slots, prediction, scalar updates, rate write-back
   * - spoof monitor
     - ``bz_spoof``
     - ``clk_core``
     - normalized innovation, sequential test, drops
   * - SPI slave
     - ``bz_spi``
     - ``spi_sck``, ``clk_core``
     - frame decoding, transfer to the core
   * - registers
     - ``bz_regs``
     - ``clk_core``
     - register file, status and interrupt, host access to the SRAM windows
   * - time counter
     - ``bz_time``
     - ``clk_core``
     - time counter, 1PPS
   * - clock control
     - ``bz_clock_control``
     - all
     - root clock gates, reset synchronizers and sequencing, test clock selection

SRAMs, clock gates, clock multiplexers and synchronizers are used only through
the wrappers ``bz_sram_ring``, ``bz_sram_context``, ``bz_sram_history``,
``bz_sram_filter``, ``bz_sram_monitor``, ``bz_clock_gate``, ``bz_clock_mux``,
``bz_sync`` and ``bz_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - ring
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 512 words of eight samples, word ``w`` in SRAM ``w mod 2`` at address ``w / 2``
   * - context
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - eight words per channel
   * - history
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``ceil(6 * LANES / 8)``
     - 32 measurements per channel
   * - filter
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - state, covariance, parameters and their held host writes, measurement
       slots, line-of-sight banks
   * - monitor
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - eight words per channel

Every SRAM's read data is registered in the first register after its pins, so
a read takes two core cycles from request to data in that register. ``A_DLY``
and ``B_DLY`` are tied to 1, the BIST ports are tied inactive, and ``A_BM`` is
all ones except where a partial write is stated. An SRAM is selected
(``MEN`` high) only in a cycle that accesses it. No SRAM word is read before it
has been written, except by the host, which then reads whatever the SRAM holds.
The ring, context, history and monitor SRAMs keep their contents through a chip
reset and a tracking reset. The filter SRAM is rewritten by the filter's
initialization after either reset.

Capture
-------

The ``fe_clk`` domain registers ``fe_i`` and ``fe_q`` on every rising edge
while the synchronized capture enable is high. Sample ``j`` of a word goes into
bits ``4j + 3`` to ``4j`` as ``{i[1], i[0], q[1], q[0]}``, with ``j`` from 0 to
7 in arrival order. When a word is full it is written through port A of ring
SRAM ``w mod 2`` at address ``w / 2``, and the word pointer ``w`` (10 bits, the
top bit a wrap bit) advances in the cycle that the SRAM takes the word. Only
the block field of the pointer (bits 9:7) is passed to ``clk_core``, in Gray
code through a two-stage synchronizer.

On the core side, ``BLOCK_COUNT`` follows the synchronized block field and
increments by one for each block of 128 words that is complete. In the cycle
after each increment, ``TIME_COUNT`` is latched into ``TIME_LATCH`` and the new
``BLOCK_COUNT`` into ``TIME_LATCH_BLOCK``. Lanes process only complete blocks.
While a lane has work for block ``k`` and ``(BLOCK_COUNT - k) mod 2^24`` lies
between 3 and ``2^23 - 1``, the block it reads may be overwritten, so
``STATUS.overrun`` is set, once per block of the lane. Processing goes on.


Correlator lanes
----------------

Lane ``l`` serves channels ``6l`` to ``6l + 5``. It waits for the next complete
block ``k``, takes the set of enabled channels at that point, and then, for
each of them in increasing order, loads the channel's context, runs the 1,024
samples of block ``k`` through it, and saves context words 0 to 3. The context
words are loaded in the order 4, 5, 6, 0, 1, 2, 3, so that the rate set and
the start check are known before the phases arrive. A channel that is not in
the set is neither loaded nor saved, so a disable takes effect at the end of
the block under way. The lane buffers two ring words ahead of the sample
pipeline.

A channel whose start block lies ahead of ``k`` (``(B - k) mod 2^24`` between 1
and ``2^23 - 1``) is loaded and skipped. A channel is run from ``k = B`` on. If
the lane first sees it enabled at a ``k`` past ``B`` (``(k - B) mod 2^24``
between 1 and ``2^23``, so ``B - k = 2^23`` counts as past), it is marked late
and is not loaded again until it is disabled. A channel enabled while
``BLOCK_COUNT`` is ``K`` is first seen at block ``K``, or at an earlier block
if its lane lags the capture, so a start block of ``K`` or later runs and an
earlier one is late. The lane's started and late marks clear once the channel
is neither enabled nor in the set of the block under way.

The lane reports block ``k`` as passed once every channel of its set has been
saved or skipped for that block and its dump register is empty. A lane with no
enabled channel reports ``BLOCK_COUNT - 1`` as passed, so it passes every
complete block at once.

Context words
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Written by
   * - 0
     - 31:0
     - carrier phase, cycles times 2\ :sup:`32`
     - lane
   * - 0
     - 63:32
     - code phase fraction, chips times 2\ :sup:`32`
     - lane
   * - 1
     - 9:0
     - chip index ``n`` of the prompt chip, 0 to 1022
     - lane
   * - 1
     - 12:10
     - code chips ``n - 1`` (bit 10), ``n`` (bit 11), ``n + 1`` (bit 12)
     - lane
   * - 1
     - 22:13
     - G1 register, stage 1 in bit 13 to stage 10 in bit 22
     - lane
   * - 1
     - 32:23
     - G2 register, stage 1 in bit 23 to stage 10 in bit 32
     - lane
   * - 1
     - 37:33
     - PRN minus 1
     - host (the lane writes it back unchanged)
   * - 1
     - 53:38
     - epoch count
     - lane
   * - 2
     - 19:0, 39:20, 59:40
     - early I, early Q, prompt I partial sums
     - lane
   * - 3
     - 19:0, 39:20, 59:40
     - prompt Q, late I, late Q partial sums
     - lane
   * - 4
     - 23:0
     - rate set A: carrier rate, signed, cycles per sample times 2\ :sup:`32`
     - filter
   * - 4
     - 39:24
     - rate set A: code rate offset, signed, chips per sample times 2\ :sup:`32`
     - filter
   * - 4
     - 63:40
     - rate set A: apply block
     - filter
   * - 5
     - 63:0
     - rate set B, as word 4
     - filter
   * - 6
     - 23:0
     - start block ``B``
     - host
   * - 7
     - 63:0
     - free for the host; lanes and the filter never touch it
     - host

Bits not listed are written as zero by the lane. The host writes all eight
words before it enables a channel, with the G1 and G2 registers set to the
state that produces chip ``n + 2`` next.

At the load for block ``k`` the lane chooses the rate set. A set is eligible
if ``(k - apply) mod 2^24`` is below ``2^23``. An eligible set that the filter
has written since the channel was enabled wins over one that the host wrote.
Of two eligible sets of the same origin the one with the smaller difference
wins, and A wins a tie. With no eligible set, the block runs with the rates of
the channel's previous block, and the channel's first block with set A. The
filter writes set A after even updates and set B after odd ones. The lane
keeps, for each of its channels, the rates of its last block and one bit per
set, which the filter's write of the set sets and which clears while the
channel is disabled. It takes the bit at the grant of its own read of the set,
where the context port orders the read against the filter's write, so the bit
always belongs to the word read. At a load of a channel that runs,
``STATUS.rate_late`` is set when the chosen set is eligible, its difference is
16 or more and its apply block is not the start block ``B``. The host
therefore writes both initial rate sets with apply block ``B``.

Sample arithmetic
~~~~~~~~~~~~~~~~~

For each sample ``t`` of the block, with ``I`` and ``Q`` in {-3, -1, 1, 3}:

1. ``p = phase[31:29]``, ``c = COS[p]``, ``s = SIN[p]`` with
   ``COS = (2, 1, -1, -2, -2, -1, 1, 2)`` and ``SIN = (1, 2, 2, 1, -1, -2, -2, -1)``.
2. ``I' = I*c + Q*s`` and ``Q' = Q*c - I*s``.
3. A chip bit ``b`` stands for ``+1`` if 0 and ``-1`` if 1. With ``half`` the
   top bit of the code fraction, the early chip is chip ``n + 1`` if ``half``
   else chip ``n``, the prompt chip is chip ``n``, and the late chip is chip
   ``n`` if ``half`` else chip ``n - 1``.
4. Each of the six sums adds its chip value times ``I'`` or ``Q'``. Sums are
   20-bit two's complement and wrap.
5. ``phase = (phase + sext32(carrier_rate)) mod 2^32``.
6. ``{carry, fraction} = fraction + 2^28 + sext32(code_offset)`` (33 bits).
7. On a carry the chips shift: chip ``n - 1`` takes chip ``n``, chip ``n``
   takes chip ``n + 1``, and chip ``n + 1`` takes ``G1[10] ^ G2[s1] ^ G2[s2]``
   with the PRN's phase-selector taps ``s1`` and ``s2`` (IS-GPS-200, table
   3-Ia). Then G1 shifts with feedback ``G1[3] ^ G1[10]`` into stage 1, and G2
   with ``G2[2] ^ G2[3] ^ G2[6] ^ G2[8] ^ G2[9] ^ G2[10]``. If ``n`` was 1022
   the epoch ends with this sample and ``n`` becomes 0, else ``n`` increments.

At an epoch end the lane dumps the six sums, which include sample ``t``, with
the channel number, the epoch count before it increments and the sample time
``t`` (34 bits: block number and index). The sums restart at zero and the
epoch count increments. A lane holds one dump and stalls until the
discriminator takes it.

Discriminator
-------------

The discriminator takes one dump at a time from the lanes in round-robin
order. A dump whose channel is disabled when the discriminator takes it is
discarded, and if the channel is disabled by the end of the computation nothing
is written or posted. A dump takes about 40 core cycles. With
``E = EI^2 + EQ^2``,
``L = LI^2 + LQ^2`` and ``P = PI^2 + PQ^2`` (all exact):

* ``code = trunc(2^15 * (E - L) / (E + L))``, saturated to 16 bits, 0 if ``E + L`` is 0,
* ``carrier = trunc(2^15 * PQ * sign(PI) / (|PI| + |PQ|))``, saturated, 0 if the
  denominator is 0, with ``sign(0) = +1``,
* ``power = min(floor(P / 256), 2^24 - 1)``.

``trunc`` rounds toward zero. Division is bit-serial, and the code is formed as
``trunc(2^16 * E / (E + L) - 2^15)``, which is the same value. The history word is
``{code[15:0], carrier[15:0], power[23:0], epoch[7:0]}`` from bit 63 down. It
goes to word ``32 (c mod 8) + (epoch mod 32)`` of history SRAM ``c / 8``. The
discriminator counts the words written per channel, saturating at 32, and
clears the count when the channel is enabled. The measurement
``{code, carrier, power}`` is then posted to the filter with the channel number
and the sample time ``t`` of the dump.

Navigation filter
-----------------

The filter holds the state ``x`` (position error, velocity error, clock bias
and drift) and its covariance. Window ``n`` holds the 16,368 samples from
``s(n) = 16368 n`` on. The filter keeps ``s(n)`` modulo 2\ :sup:`34`, like the
sample time, so windows keep their length across every wrap of the sample
time. A measurement with sample time ``t`` belongs to window ``n`` when
``(t - s(n)) mod 2^34 < 16368``, and its epoch ended at sample
``(t - s(n)) mod 2^34`` of the window. Let ``b(n)`` be the block that holds
the window's last sample. Update ``n`` starts, if at least one channel is enabled
and no measurement waits to be written, once window ``n`` is complete. It is
complete when every enabled channel has completed it, or when every lane has
passed ``b(n)`` and the discriminator holds no dump and no measurement. A
channel completes window ``n`` when its measurement of the window arrives with
an epoch end at sample 3 or later of the window, because the code rate offset
keeps an epoch between 16,366 and 16,370 samples, so no second epoch of that
channel can end in the same window. The lane condition covers a channel with
no epoch end in the window, one whose epoch ended in the window's first three
samples, and one that has not reached its start block. Dropped channels
complete windows like any other. With no channel enabled, ``n`` advances
without an update once the lane condition holds. After chip or tracking reset
the filter starts at the window that holds the first sample of the block after
the lowest block passed by the lanes (window 0 if a lane has passed none), so
it never runs an update for a window that ended before the reset. Because the
block number wraps, windows after a reset that follows a wrap of the sample
time start at multiples of 16,368 in the wrapped count. The filter
then predicts over the window, applies for each enabled channel that is not
dropped and has a valid measurement of window ``n`` a code and a carrier
scalar update, sending each innovation and its variance to the spoof monitor
before the state is changed, and writes new rates into every enabled channel's
context. Once window ``n + 1`` is complete, update ``n`` applies no channel
after the one in progress and goes on to write its rates, and the measurements
of window ``n`` that it has not applied are discarded. Two windows complete
within an update's time of each other when window ``n`` completes by the lane
condition and window ``n + 1`` by its channels soon after, or when update ``n``
was held back, and the early end keeps update ``n + 1``'s rates within 8,000
cycles of its window's completion. The rates apply from block ``b(n) + 3``, also for a channel whose
start block lies at or after that block, which then never runs with the host's
initial set. Update ``n`` writes over the set of update ``n - 2`` at once,
while a lane may still load blocks up to ``b(n - 1) + 2``, which need that set.
Neither set is then eligible, and such a block runs with the rates of the
channel's previous block, which are update ``n - 2``'s (or the host's initial
set), because window ``n`` is complete by its channels only once each of them
has run a block of the window, from ``b(n - 1)`` on. The filter document
gives the formats, the filter SRAM map and the microprogram.

Measurement slots are kept by window parity. A measurement of window ``n``
waits in slot ``n mod 2`` until update ``n`` consumes it. A measurement of
window ``n + 1`` is stored in the other slot, and counts towards the
completion of window ``n + 1``. A measurement of any other window, or of window
``n`` while update ``n`` runs, is dropped and sets ``STATUS.slot_overrun``. A
disable clears both slots of the channel and its completion of both windows.
``RATE_LATENCY`` counts core cycles from the completion of window ``n`` (the
arrival of the measurement that completed the last channel, or the first cycle
of the lane condition where that came first) to the grant of the last rate word
written by update ``n``, and saturates at 65,535.

Spoof monitor
-------------

For each scalar update the filter sends the channel, the kind (code or
carrier), the innovation ``y`` and the reciprocal ``r`` of its variance, both
24-bit Q8.16, ``r`` not negative. The monitor computes:

* ``y16 = sat16(y >> 8)`` (arithmetic shift) and ``r16 = min(r >> 8, 65535)``,
* ``t = min((y16 * y16) >> 8, 65535)``,
* ``nis = min((t * r16) >> 8, 65535)``, unsigned Q8.8,
* ``S = min(max(S + nis - SPOOF_K, 0), 65535)``.

If ``S`` exceeds ``SPOOF_H`` the channel is dropped. That scalar update is not
applied, nor is the channel's carrier update in the same update, the channel's
later measurements are skipped, and ``DROP[c]`` and ``STATUS.spoof`` are set.
Its rates are still written, so its NCOs follow the filter's prediction.
``DROP[c]`` clears when the channel is enabled again. A request for a channel
that is already dropped is rejected and writes nothing.

Monitor slot words for channel ``c`` (word ``8c + i``):

.. list-table::
   :header-rows: 1

   * - ``i``
     - Content
   * - 0 to 3
     - innovation pairs of the last four updates of the channel. A code check
       writes ``{0, y16}`` to word ``u mod 4`` and increments ``u``. A carrier
       check writes ``y16`` to bits 31:16 of word ``(u - 1) mod 4``
   * - 4
     - ``S`` in bits 15:0, the last ``nis`` in bits 31:16
   * - 5
     - code checks counted (``u``), wrapping at 2\ :sup:`32`
   * - 6
     - the largest ``S`` seen, in bits 15:0
   * - 7
     - [0] set at the drop, [15:8] filter updates completed after the one that
       dropped the channel while it stays enabled, saturating at 255

Every check writes its innovation, its count (a code check) and words 4 and
6, the check that drops the channel included, which also sets bit 0 of word
7. Only a request for a channel that is already dropped writes nothing. The
monitor writes zero to the eight words of a channel's slot when the channel is
enabled, before its first check.

Time counter and 1PPS
---------------------

``TIME_COUNT`` counts core cycles from 0 to ``TIME_PERIOD`` and then wraps and
increments ``TIME_SECONDS``. A write of ``TIME_PERIOD`` below the current count
wraps the count at the next cycle like any other wrap. A 32-bit fraction
accumulates ``TIME_RATE`` every cycle, and its carry or borrow adds or removes
one count in the next cycle. An adjustment that falls due in the cycle of the
wrap is kept: a carry at ``TIME_PERIOD`` wraps the count to 1, a borrow holds
it at ``TIME_PERIOD`` one cycle more, and the wrap increments ``TIME_SECONDS``
and starts a pulse either way. ``pps`` rises at the same clock edge at which
``TIME_COUNT`` wraps, stays high for ``PPS_WIDTH`` cycles, and sets
``STATUS.pps``. A wrap during a pulse starts a new pulse of ``PPS_WIDTH``
cycles, so ``pps`` stays high while ``PPS_WIDTH`` exceeds ``TIME_PERIOD``
(with ``TIME_PERIOD`` = 0 every cycle wraps).

A write to ``TIME_STEP`` adds its value once to the count, on top of the
cycle's own increment, two core cycles after the write, or three when a rate
adjustment falls due in that cycle. The step must lie between
``-TIME_PERIOD`` and ``TIME_PERIOD``. A step past the end of the second wraps
the count, increments ``TIME_SECONDS`` and starts a 1PPS pulse. A step back
across zero wraps the count the other way and decrements ``TIME_SECONDS``
without a pulse.

The host steers 1PPS to GNSS time from the filter's clock solution and from
``TIME_LATCH``, which relates a core-clock count to a known sample time.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 7.35 ns in ``func``, 50 ns in ``shift``
     - everything but the two below
   * - ``fe_clk``
     - 61.09 ns
     - capture input registers, packer, ring port A, write pointer
   * - ``spi_sck``
     - 100 ns
     - SPI shift register and frame counter

The clocks are asynchronous. Crossings are the Gray block field into
``clk_core``, the capture enable and capture reset into ``fe_clk``, and the SPI
transfer, which is held in ``spi_sck`` registers and qualified by a toggle
synchronized into ``clk_core``. Read data is held by the core from before the SPI domain
loads it. Every synchronizer has two stages and every crossing is bounded by
one core period.

Resets
~~~~~~

Every register but the stages of the two chip reset synchronizers has an
asynchronous reset. ``rst_n`` is sampled by two-stage synchronizers without a
reset of their own in ``clk_core`` and ``fe_clk``, so the chip reset of each
domain asserts and releases just after an edge of its clock. The capture
restart and the tracking reset are generated in ``clk_core`` by the clock
control. The ``spi_sck`` frame decoder is in frame reset while ``spi_cs_n`` is
high, and is released by ``spi_cs_n`` falling. The transfer toggle, its
synchronizer, the held word and the flag ``frame_valid`` are reset only by the
chip reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
     - Clears
   * - chip reset
     - ``rst_n`` low
     - 200 ns, with ``clk_core`` and ``fe_clk`` running
     - every register, and the filter SRAM through the filter's initialization
   * - capture restart
     - ``CTRL.capture_restart`` written 1
     - generated, at least three ``fe_clk`` edges on the ``fe_clk`` side and
       63 to 72 core cycles on the core side
     - the ``fe_clk`` domain, the block pointer's core side, the block count,
       and a tracking reset
   * - tracking reset
     - ``CTRL.track_reset`` written 1, or a capture restart
     - generated, 16 core cycles
     - the units listed in the interface document
   * - frame reset
     - ``spi_cs_n`` high
     - 200 ns, the host's gap between frames
     - the frame decoder, its shift registers and the ``spi_miso`` flop

Only the frame reset takes effect without a clock. The chip reset asserts at
the second edge of each clock after ``rst_n`` falls, or at the third where the
first meets ``rst_n`` inside its setup window, so within two periods (14.7 ns
in ``clk_core``, 122.2 ns in ``fe_clk``) and a setup time. Its reset nets
therefore change only just after an edge, like the capture restart and the
tracking reset, and every flop that drives an SRAM pin or a root clock gate
enable changes only just after an edge of its own clock. An SRAM access
presented at the edge before the reset asserts is completed, and no access is
taken with a part of its address or data cleared, so the SRAMs keep their
contents. The minimum lengths come from what must happen on a clock while the
reset is held, and from the handshakes that a reset must outlast.

The chip reset must also clear each register on its own clock while ``rst_n``
is low, which is what clears a register whose reset input was already low when
it powered up, and what a two-state or gate-level simulation from random values
relies on. In ``clk_core`` this takes up to four edges, two for the reset
synchronizer, one for the restart and tracking reset flops and one for the unit
registers, whose root clock gates open while the tracking reset is held. In
``fe_clk`` it takes three, two for the reset synchronizer, whose output sets
``fe_reset_q``, and one for the capture enable synchronizer and the gated
branch, whose gate opens on ``fe_reset_q``. One ``fe_clk`` period is 61.09 ns,
or 8.3 core cycles, so 200 ns holds at least three ``fe_clk`` edges and 27 core
cycles in any phase. After ``rst_n`` rises the core releases at its second edge
(14.7 ns) and the ``fe_clk`` side at its third (at most 183.3 ns), which the
host's 500 ns before ``spi_cs_n`` falls covers. The ``spi_sck`` registers get
no clock during the chip reset, because ``spi_sck`` runs only inside frames, so
only their asynchronous resets clear them: the chip reset clears the held word,
the transfer toggle and ``frame_valid``, and the frame reset the frame decoder,
its shift registers and the ``spi_miso`` flop. A two-state simulation must give
those resets an edge.

The capture restart is a handshake. The request crosses into ``fe_clk``
through two stages and sets ``fe_reset_q`` at the third edge. That state
crosses back through two core stages, the request is withdrawn, and the
release takes the same two paths. The core side of the block pointer, the
block count and the tracking reset are then held 16 more core cycles. With
three core cycles per return crossing and up to three ``fe_clk`` edges per
forward one, the restart lasts from the write's acceptance 2 × (3 × 8.3 + 3) +
16, or 72 core cycles at most, and 63 in the testbench's phase. The
``fe_clk`` domain is held for at least three of its own edges, the
synchronizer's two and one more, so its enable synchronizer and packer clear on
their clock as after a chip reset.

The tracking reset lasts 16 core cycles from the cycle after the write is
accepted. Its own registers clear at once. The length covers the registers
outside it that clear on the core clock while it is held: the register file
clears the channel enables, their edge registers and the late flags, and the
host access sequence abandons a window access, each in the first cycle. It also exceeds the
two-cycle SRAM read, so no read issued before the reset returns after it, and
it opens the unit clocks for more than the four edges that the chip reset
needs.

The frame reset clears its registers without a clock, because ``spi_sck`` is
low and stopped between frames. It must not end the transfer of the frame's
last word, which crosses into ``clk_core`` in three core cycles and is served
within 32 core cycles (235 ns), so the toggle and the held word are outside it.
The next frame changes the held word no earlier than its 24th rising edge,
2.4 us after ``spi_cs_n`` falls. The frame reset therefore needs no length of
its own beyond the flops' reset pulse width, and the host's 200 ns gap between
frames is its minimum. Its release is followed by the first rising ``spi_sck``
edge after half a period (50 ns), which is its recovery time.

The frame decoder is not reset by the chip reset, so it stays aligned to the
frame under way. The chip reset clears ``frame_valid``, which is set at the
first rising edge of a frame, and the held word and the read data load follow
the frame only while it is set. A frame under way at a chip reset therefore
passes nothing to the core up to its end, also where the host clocks on after
``rst_n`` has risen, and a frame that starts inside the chip reset is taken
whole or not at all. The chip reset can release ``frame_valid`` and the held
word at any phase of a running ``spi_sck``, so neither changes at such an
edge: ``frame_valid`` is then 0 and rises only at a frame's first edge, where
either value is safe.

In ``shift``, ``test_mode`` and ``scan_en`` are 1, ``clk_core`` runs at 20 MHz,
test clock multiplexers put the ``fe_clk`` and ``spi_sck`` flops on
``clk_core``, resets are held inactive and every clock gate is opened by its
test enable. The ``spi_miso`` register has a multiplexer of its own, which
selects the inverted ``spi_sck`` in ``func`` and ``clk_core`` in ``shift``, so
that it takes the rising edge in shift like every other scan flop and drives
``spi_miso`` and its chain's ``scan_out`` a whole tester period ahead. Four scan chains are balanced to within one flop and stitched by
location. ``scan_out`` is held low outside ``shift``.

Clock gating
------------

The root cluster beside the clock pad holds one gate per lane, one each for
the discriminator, filter, spoof monitor and arbiter, and one per SRAM. Each
gate's enable is registered on the ungated clock one cycle ahead of use. A lane
clock runs while any of its channels is enabled or busy, and the lane,
discriminator, filter, spoof monitor and arbiter clocks also run throughout a
tracking reset. The discriminator,
filter and monitor clocks run only while they have work. Below the root,
registers with an enable are gated by that enable where it saves power, and
the ``fe_clk`` domain by the synchronized capture enable. Only the SPI shifter,
the time counter's low bits, the synchronizers and the root enable flops stay
ungated.

Clock tree
----------

The clock pad's output feeds a root buffer beside it, which drives four
``sg13g2_buf_16`` ahead of the root cluster of gates in the southwest corner,
so that no clock net has a fanout above the Liberty limit of 8. Each gated
branch's loads are clustered (at most 350 um across and 48 loads), and its
trunk of placed ``sg13g2_buf_16``, at most 500 um apart on double-width,
double-spaced wires, runs to the farthest cluster, with a tap for every
cluster along it. The tree is built only below the taps. A register clock
gate whose flops spread wider than 300 um or number more than 64 is copied,
one copy per group, and the copies share one buffered enable. Balancing works
to the latest pin with delay cells and ``sg13g2_buf_2`` steps.

After routing, the last repair of the ECO reroute times the tree on the
routed database's own extraction and changes it in three ways. A sink later
than 3.45 ns at the slow corner loses the delay cell or single-load step
buffer nearest to it whose sinks all stay after the earliest sink, so the skew
cannot grow; no cell above a test clock multiplexer is touched. An SRAM whose
read paths miss setup by less than 0.15 ns of margin loses delay cells of its
own chain, one at a time, while its clock pin stays within 0.5 ns of the
latest sink: its clock comes earlier than the registers' (useful skew, within
the skew limit), which lengthens the time left for its access and shortens
that left to its inputs, whose setup the same repair then restores. A clock
buffer whose register pins see more than 0.19 ns of slew at the slow corner is
made one size larger.

The insertion budget is 0.3 ns in the pad, 0.3 ns of root buffering, 0.2 ns
in each of the two levels of clock gates, 1.5 ns of trunk to the farthest tap
and 0.6 ns of local tree, 3.1 ns against the limit of 3.5 ns. Skew is balanced
over every register and SRAM clock pin to within 0.6 ns. The project's own
script measures both over all of these sinks at every corner.

Floorplan
---------

The core is square. Its side follows from 53% utilization of the standard-cell
area after scan insertion plus the SRAM area, taken from the frozen netlist at
RTL freeze:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard-cell area, frozen netlist with scan flops, buffers aside
     - 1,029,144 um²
   * - SRAM area, eight macros
     - 685,594 um²
   * - side at 53%
     - sqrt((1,029,144 + 685,594) / 0.53) = 1,798.71 um
   * - core side, rounded up to whole rows and sites (30.24 um steps)
     - 1,814.40 um, 52.1%
   * - pad ring depth (I/O cell 180 um, bond pad 70 um, seal ring offset 70 um) and core ring
     - 362.88 um
   * - die side
     - 2,540.16 um

The outline is fixed in the floorplan script, which stops if a later netlist
needs more than this side.

Every SRAM sits on a core edge with its pins facing the logic it serves, so
no unit lies on both sides of an SRAM and the paths from the lanes to the
discriminator and from the discriminator to the filter cross open rows. An
SRAM blocks Metal1 to Metal4, so an SRAM inside the core would make every net
between cells on its two sides detour around it.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Edge, orientation
     - Pins face
     - Reason
   * - ring 0, ring 1
     - north, R0, ring 0 at the west end
     - south
     - the lanes below read both rings
   * - context
     - west, R90, at the north end below ring 0
     - east
     - the lanes beside it read and write contexts every swap
   * - filter
     - west, R90, below the context SRAM
     - east
     - the filter's state and covariance
   * - history 0, monitor
     - east, R270, end to end below ring 1
     - west
     - the discriminator and the spoof monitor east of the core's centre
   * - history 1, history 2
     - south, MX, history 2 in the southeast corner
     - north
     - history writes are one word per epoch dump

The southwest corner, 235 um on each side, is kept for the clock root and its
gates. Rows stop 10 um short of every SRAM. In front of each pin edge a pin
channel is held to 30% placement density, so that pin escapes that turn along
the edge find tracks. Its depth is a quarter of the SRAM's signal pins at the
track pitch of the layers that run parallel to the edge (0.42 um along a north
or south edge, 0.48 um along an east or west one), because two layers run
parallel to it and an escape may turn either way, rounded up to 5 um: 40 um
for the rings and the south histories, 45 um for the context SRAM and
history 0, 35 um for the filter SRAM and 25 um for the monitor SRAM. The east stack
(ring 1's channel, history 0, the gap and the monitor SRAM) leaves 297.5 um
above history 2, of which 247.5 um lie beyond its pin channel.

The floorplan was chosen from three candidates, each placed and globally
routed with the same settings, against the earlier floorplan with the context
SRAM inside the core (run record floorplan_fp2).

Pads are placed 12 per edge in the plan's order, with ``clk_core`` at the
west end of the south edge. The core supply pads sit on the north and south
edges only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - standard-cell rails
   * - Metal5
     - 2 um straps at a 12 um pitch across the Metal4 supply pins of the
       north- and south-facing SRAMs
   * - TopMetal1
     - 6 um straps at a 75.6 um pitch from 0.6 um inside the core's west
       edge, which also meet the supply pins of the rotated SRAMs, and a
       10 um core ring
   * - TopMetal2
     - 6 um straps at a 75.6 um pitch and a 10 um core ring

Current enters only from the six VDD and six VSS pads on the north and south
edges, so the straps that run north to south carry it. Static drop is linear
in current, so the limit of 2% at 1.25 times full-load power is 1.6% (19.2 mV)
at full-load power, and the sign-off workload is the full-load window.

Timing levels
-------------

The chip is flat. ``barbizon`` is the only level, so there is no hierarchy to
time flat, and the sign-off timing of the whole layout is the chip's timing.

Size
----

The target is the requirements' 31,000 standard cells, buffers and ties
aside, with the sign-off allowance of 1.5 times (46,500). The design misses
it. The synthesized netlist has 67,307 logic cells at four lanes, and every
unit takes about twice its estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Logic cells
   * - four correlator lanes
     - 10,800
     - 25,311
   * - navigation filter
     - 11,500
     - 22,896
   * - discriminator
     - 3,000
     - 6,040
   * - spoof monitor
     - 2,500
     - 4,211
   * - SPI, registers, time counter and clock control
     - 1,500
     - 6,699
   * - capture, arbiter and top level
     - 1,500 (capture)
     - 2,150

The count per unit comes from ``scripts/cell_count.py`` on the synthesized
netlist. ``LANES`` is 4, because the requirements define full load as 24
channels tracking, which three lanes cannot carry, and three lanes would still
need about 61,000 cells.

Changes after RTL freeze
------------------------

The RTL was frozen at e3f8782. Three changes followed, each for the idle
power that the clock power report of routed run r1 shows by group (run record
power_r1). None changes a register's value in any cycle.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, idle window of r1
   * - The channel edge flags and late flags in the register block update
       only when a channel's enable changes or a flag is set
     - 96 flops written every cycle, so synthesis left them ungated: 0.64 mW
       at their clock pins and 1.32 mW in their branch's tree
   * - The spoof monitor's channel flags are written as one vector update
     - 96 flops, each with an enable too narrow for a clock gate: 0.56 mW at
       the clock pins and 0.70 mW in the tree
   * - ``nav_hold`` in the core updates only while a channel is enabled or
       held
     - 24 flops on the always-on branch: 0.41 mW with their tree and trunk
