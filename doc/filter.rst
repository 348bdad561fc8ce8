Navigation filter
=================

The navigation filter ``bz_nav`` closes every tracking loop of the chip. It
holds an 8-state error filter (position x, y and z, velocity x, y and z, clock
bias and clock drift), applies each channel's code and carrier measurements as
sequential scalar updates once per 16,368-sample window, and writes new carrier
and code rates into the context of every enabled channel.

The datapath has two identical multiply-accumulate lanes, a register file, a
bit-serial reciprocal unit and the filter SRAM (``bz_sram_filter``, 256 words
of 48 bits). A microsequencer steps through a microcode ROM. The same
microprogram source produces the ROM (``bz_nav_rom``) and is executed by the
Python model, so the RTL and the model run one program.

Number formats
--------------

Every datapath value is a 24-bit two's complement word. Three scalings are
used.

.. list-table::
   :header-rows: 1

   * - Format
     - LSB
     - Used for
   * - Q8.16
     - 2\ :sup:`-16`
     - state, covariance, ``P h'``, gain, innovation, variance, reciprocal,
       process and measurement noise
   * - Q1.22
     - 2\ :sup:`-22`
     - line-of-sight terms, measurement scale factors, transition terms,
       write-back scale factors, ``keep``
   * - integer
     - 1
     - satellite Doppler term and rates, in carrier-rate units (cycles per
       sample times 2\ :sup:`32`)

Position and clock bias are in code chips. Velocity and drift are in units of
16 Hz of carrier Doppler, so the Q8.16 range covers about 2 kHz. A code or
carrier measurement from the discriminator (Q0.15) enters the datapath as
``sext(m) * 2``, which is the same value in Q8.16.

Filter SRAM map
---------------

.. list-table::
   :header-rows: 1

   * - Words
     - Content
     - Host write
   * - 0 to 17
     - covariance ``P``, two values per word (next table)
     - refused
   * - 18 to 21
     - copy of ``x``: (x0, x1), (x2, x3), (x4, x5), (x6, x7), written at the
       end of every update
     - refused
   * - 22 to 31
     - parameters (table below)
     - accepted
   * - 54 to 63
     - shadow of parameter words 22 to 31, written by the host during an
       update and copied when the filter is idle
     - refused
   * - 64 + 2c + i
     - line-of-sight bank 0, channel ``c``, word ``i``
     - accepted while bank 0 is inactive
   * - 128 + 2c + i
     - line-of-sight bank 1
     - accepted while bank 1 is inactive
   * - 192 + 2c + p
     - measurement slot of channel ``c`` for windows of parity ``p``
     - refused
   * - all others
     - unused, written zero at initialization
     - refused

In every word the first value listed is in bits 47:24 and the second in bits
23:0. ``c`` runs from 0 to 29.

Line-of-sight word 0 holds (``ex``, ``ey``) and word 1 holds (``ez``,
``doppler``). ``ex``, ``ey`` and ``ez`` are the components of the unit vector
to the satellite (Q1.22). ``doppler`` is the carrier rate that the channel
needs with zero receiver velocity and drift (integer carrier-rate units).

A measurement slot holds ``power[23:8]`` in bits 47:32, the carrier
measurement in bits 31:16 and the code measurement in bits 15:0. Whether a
slot is valid is kept in a register beside it.

Covariance words
~~~~~~~~~~~~~~~~

The states form four pairs ``(p_k, v_k)``: (0, 3), (1, 4), (2, 5) and (6, 7).
The code measurement sees the ``p`` states and the carrier measurement the
``v`` states. ``P`` is stored as 2 by 2 blocks of these pairs, so that the
mapping ``p_k <-> v_k`` (called the kind map below) carries every word onto
itself.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 47:24
     - Bits 23:0
   * - 0 to 3 (``k`` = 0 to 3)
     - ``P[p_k][p_k]``
     - ``P[v_k][v_k]``
   * - 4
     - ``P[p_0][v_0]``
     - ``P[p_1][v_1]``
   * - 5
     - ``P[p_2][v_2]``
     - ``P[p_3][v_3]``
   * - 6, 8, 10, 12, 14, 16 for ``(k, l)`` = (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)
     - ``P[p_k][p_l]``
     - ``P[v_k][v_l]``
   * - 7, 9, 11, 13, 15, 17, same ``(k, l)``
     - ``P[p_k][v_l]``
     - ``P[v_k][p_l]``

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Values
     - Format
     - Default
   * - 22 to 25 (``k`` = 0 to 3)
     - process noise ``q[p_k]``, ``q[v_k]``
     - Q8.16
     - 16, 64
   * - 26
     - ``R`` of code, ``R`` of carrier
     - Q8.16
     - 655, 655
   * - 27
     - scale of code, scale of carrier
     - Q1.22
     - 4194304, 4194304 (1.0)
   * - 28
     - transition ``f_pos`` (position from velocity), ``f_clock`` (bias from drift)
     - Q1.22
     - 0, 0
   * - 29
     - write-back scale ``w_velocity``, ``w_drift``
     - Q1.22
     - 268435, 268435 (0.064)
   * - 30
     - code steering ``w_code`` (Q8.16), ``keep`` (Q1.22)
     - mixed
     - 0, 4194304
   * - 31
     - spare
     - none
     - 0, 0

At 16 Hz per velocity unit, 0.064 converts Q8.16 velocity into carrier-rate
units. With ``f_pos`` and ``f_clock`` at 0 the code loop is carrier-aided only.
A host that wants the filter to steer code phase sets ``w_code`` to the gain
times 262,402 (the code-rate offset that removes one chip in one window) and
``keep`` to one minus the gain.

The initialization microprogram writes zero to every SRAM word and then these
defaults and the initial covariance (``P[p_k][p_k]`` = 16384,
``P[v_k][v_k]`` = 4096, all other terms 0). The register file, and so ``x``,
is cleared by the reset itself. The initialization runs after chip reset and
after tracking reset and takes 535 cycles from the release of the reset. The
rejoin described under the trigger follows it, so the filter accepts its first
update 572 cycles after the release with four lanes. No SRAM word is read by
the filter before it has been written.

Arithmetic
----------

Every arithmetic step is an operation of one multiply-accumulate lane. An
operation takes operands ``a`` and ``b``, an addend ``c``, a shift ``s``
(16 or 22) and a sign:

* the product ``a * b`` is exact (48 bits),
* the accumulator is either the lane's accumulator (chained operation) or
  ``c * 2^s + 2^(s-1)``, and the signed product is added to it in 56 bits,
* the result is ``sat24(acc >> s)`` with an arithmetic shift, so each result
  is rounded half up once, at the end of its chain.

Quantities below are written as chains. ``[..]_22`` means a chain with shift
22, ``[..]_16`` one with shift 16. Within a chain the addend enters first and
the terms follow in the order written.

Prediction
~~~~~~~~~~

With ``f_k`` = ``f_pos`` for k = 0 to 2 and ``f_clock`` for k = 3, and the
products ``g_kl = [f_k * f_l]_22``:

* ``x[p_k] = [x[p_k] + f_k * x[v_k]]_22``
* for each block ``k < l``:
  ``P[p_k][p_l] = [P[p_k][p_l] + f_l * P[p_k][v_l] + f_k * P[v_k][p_l] + g_kl * P[v_k][v_l]]_22``,
  ``P[p_k][v_l] = [P[p_k][v_l] + f_k * P[v_k][v_l]]_22``,
  ``P[v_k][p_l] = [P[v_k][p_l] + f_l * P[v_k][v_l]]_22``
* for each ``k``:
  ``P[p_k][p_k] = [P[p_k][p_k] + f_k * P[p_k][v_k] + f_k * P[p_k][v_k] + g_kk * P[v_k][v_k] + q[p_k] * 1.0]_22``,
  ``P[p_k][v_k] = [P[p_k][v_k] + f_k * P[v_k][v_k]]_22``,
  ``P[v_k][v_k] = [P[v_k][v_k] + q[v_k] * 1.0]_22``.

All terms of one prediction read the covariance from before the prediction.

Scalar update
~~~~~~~~~~~~~

Kind 0 (code) has ``h = [ex, ey, ez, 0, 0, 0, 1, 0]`` and kind 1 (carrier)
``h = [0, 0, 0, ex, ey, ez, 0, 1]``. With ``e_0..e_3`` = ``ex``, ``ey``,
``ez``, 1.0 and the states ``s_k`` = ``p_k`` for kind 0 and ``v_k`` for kind 1:

1. ``y = [m * scale - e_0 * x[s_0] - e_1 * x[s_1] - e_2 * x[s_2] - e_3 * x[s_3]]_22``
   where ``m`` is the slot's code (kind 0) or carrier (kind 1) value and
   ``scale`` the kind's scale parameter.
2. ``ph[i] = sum over k of P[i][s_k] * e_k`` for all eight ``i``. A term
   continues the chain of the previous term of the same ``ph[i]`` if that term
   was issued in the cycle before on the same lane. Otherwise it starts a new
   chain, with addend 0 for the first term of ``ph[i]`` and the rounded
   ``ph[i]`` for a later one. The table gives the chains in order, each by the
   ``k`` of its terms, so ``(2), (0, 3), (1)`` stands for
   ``[[[0 + P[i][s_2] * e_2]_22 + P[i][s_0] * e_0 + P[i][s_3] * e_3]_22 + P[i][s_1] * e_1]_22``.

   .. list-table::
      :header-rows: 1

      * - ``i``
        - Kind 0
        - Kind 1
      * - 0
        - (2), (0, 3), (1)
        - (3), (2), (0, 1)
      * - 1
        - (3), (2), (1, 0)
        - (3), (2, 1, 0)
      * - 2
        - (0), (3, 1), (2)
        - (3), (2, 0), (1)
      * - 3
        - (3), (2), (0, 1)
        - (2), (0, 3), (1)
      * - 4
        - (3), (2, 1, 0)
        - (3), (2), (1, 0)
      * - 5
        - (3), (2, 0), (1)
        - (0), (3, 1), (2)
      * - 6
        - (1), (0, 2), (3)
        - (0, 1, 2), (3)
      * - 7
        - (0, 1, 2), (3)
        - (1), (0, 2), (3)

3. ``S = [R + e_0 * ph[s_0] + e_1 * ph[s_1] + e_2 * ph[s_2] + e_3 * ph[s_3]]_22``.
4. ``r = min(floor(2^32 / S), 2^23 - 1)`` for ``S > 0``, else 0 (Q8.16).
5. ``K[i] = [0 + ph[i] * r]_16``.
6. ``(channel, kind, y, r)`` goes to the spoof monitor. If it rejects, steps 7
   and 8 are skipped and so is the channel's carrier update.
7. ``x[i] = [x[i] + K[i] * y]_16``.
8. For every stored value ``P[i][j]``: ``P[i][j] = [P[i][j] - K[i] * ph[j]]_16``,
   where ``(i, j)`` is the value's position in the covariance word table with
   the kind map applied to both indices for kind 1.

The kind map is an exact symmetry of the storage, so the microprogram has one
scalar update, run with kind 0 and then kind 1.

Rate write-back
~~~~~~~~~~~~~~~

Once per update, after the last scalar update:

* ``u[k] = [x[v_k] * w_velocity]_22`` for k = 0 to 2 and ``u[3] = [x[7] * w_drift]_22``,
* ``d[k] = [x[p_k] * w_code]_16``,
* ``t[k] = [d[k] + u[k] * 2724]_22``.

Then for every enabled channel, dropped ones included, in increasing order:

* carrier rate ``= [doppler + ex * u[0] + ey * u[1] + ez * u[2] + u[3] * 1.0]_22``,
* code rate offset ``= sat16([0 + doppler * 2724 + ex * t[0] + ey * t[1] + ez * t[2] + t[3] * 1.0]_22)``,

``2724 / 2^22`` equals ``681 / 2^20``, close to 1/1540. The context word is
``{apply, code offset, carrier rate}`` (bits 63:40, 39:24, 23:0) with
``apply = b + 3`` and ``b = (16368 (n + 1) - 1) >> 10``. It goes to context
word 4 after even updates and word 5 after odd ones.

After the write-back ``x[p_k] = [0 + x[p_k] * keep]_22`` and the four ``x``
words are written to the SRAM.

Windows, slots and the trigger
------------------------------

The filter keeps the number ``n`` of its next update (16 bits) and the last
sample of window ``n`` modulo 2\ :sup:`34`, whose block is ``b(n)``. Both
advance by one window at the end of each update or window step. A measurement
carries the sample time ``t`` of its epoch end, and the filter places it by the
offset ``d = (t - s) mod 2^34`` from the first sample ``s`` of window ``n + 1``
(the last sample plus one). An offset below 16,368 is window ``n + 1``, one of
``2^34 - 16368`` or more is window ``n``, and any other is out of range.
Because ``s`` wraps with the sample time, windows stay matched across every
wrap of it. The number ``n`` only names the update in ``UPDATE_COUNT`` and
selects the slot parity, so its own wrap at 2\ :sup:`16` is harmless.

Update ``n`` starts, if at least one channel is enabled, as soon as window
``n`` is complete in one of two ways:

* every enabled channel has completed the window, or
* every lane reports a passed block at or after ``b(n)``
  (``(passed - b(n)) mod 2^24 < 2^23``) and the discriminator reports
  ``meas_idle``.

In both cases no measurement may be waiting to be written and no update may be
running. A channel completes window ``n`` when a measurement of that window
arrives whose epoch ended at sample 3 or later of the window. The code rate
offset keeps every epoch between 16,366 and 16,370 samples, so such a channel
sends no second measurement of the window, and the update needs no wait on the
discriminator. The lane condition covers a channel with no epoch end in the
window, one whose epoch ended in the window's first three samples, and one that
has not reached its start block. Dropped channels still send measurements and
complete windows like any other.

The completion bits are kept per channel and per parity, so a measurement of
window ``n + 1`` that arrives before update ``n`` ends counts for update
``n + 1``. A bit is cleared at the end of the update (or window step) of its
parity, when its channel is disabled, and by reset.

An update ends its channel loop early once the next window is complete. The
loop's branch on an empty channel set is also taken when every enabled channel
has completed window ``n + 1``, so update ``n`` applies no channel after the
one in progress and goes on to the write-back, whose loops are not cut short.
The slots of window ``n`` that it has not applied are cleared at its end like
the others. The wait of update ``n + 1`` is then at most one channel (about
210 cycles) and the write-back (about 220 cycles at 24 channels and 270 at
30). Windows complete this close together when window ``n`` completes only by
the lane condition and window ``n + 1`` by its channels before it or soon
after, or when update ``n`` was held back.

A window completed by its channels starts its update whatever block the lanes
have reached. When every channel's epoch of window ``m + 1`` ends in that
window's first two blocks, update ``m + 1`` writes over the rate set of update
``m - 1`` while the lanes may still load blocks up to ``b(m) + 2``, which need
it. A lane then finds no eligible set and runs such a
block with the rates of the channel's previous block (Specification, Context
words), which are those of update ``m - 1``.

If no channel is enabled, ``n`` advances without an update once the lane
condition holds. At the end of update ``n`` (or of the step without one) every
slot and completion bit of parity ``n mod 2`` is cleared and ``n`` increments.

After the initialization the filter rejoins the lanes. It takes the lowest
passed block ``B`` reported by the lanes and sets ``n`` to the window that
holds sample ``1024 (B + 1)``, which is ``floor(64 (B + 1) / 1023)`` with
``B + 1`` taken modulo 2\ :sup:`24`, or to 0 if a lane has passed no block, and
the last sample to ``16368 (n + 1) - 1`` modulo 2\ :sup:`34`. After a wrap of
the sample time the windows are therefore aligned to the wrapped count from the
reset on. A serial divider finds the quotient in 30 cycles, so the whole rejoin
takes 37 cycles with four lanes. Windows that passed before the reset are never
stepped through, and an update for one of them cannot start when a channel is
enabled soon after the reset.

.. list-table::
   :header-rows: 1

   * - Measurement of channel ``c`` for window ``w``
     - Outcome
   * - ``c`` disabled
     - dropped
   * - ``w = n + 1``
     - stored in slot ``w mod 2``, which becomes valid
   * - ``w = n`` and no update running
     - stored in slot ``w mod 2``
   * - any other window, or ``w = n`` during update ``n``
     - dropped, ``slot_overrun_set`` pulses
   * - a second one for the same slot
     - replaces the first

While ``ch_en[c]`` is 0 both slots of the channel are invalid. An update
snapshots, at its start, the enabled channels and the channels to update
(enabled, not dropped, slot of parity ``n mod 2`` valid). It swaps the
line-of-sight banks at its start when ``los_swap_req`` is high and answers
with ``los_swap_done``. A window step without update also takes a pending
swap.

``RATE_LATENCY`` counts core cycles from the completion of window ``n`` to the
grant of the last rate word of update ``n``. Window ``n`` is complete at the
arrival of the measurement that sets the last missing completion bit (or at a
disable that leaves only completed channels), or else in the first cycle in
which the lane condition holds. The completion records ``cycle_count`` for its
parity, and the last context grant records it again. Both latency registers
saturate at 65,535. A flag per parity on ``clk_aon`` notes a wait of 65,535
cycles or more, because the gated clock may stop while a record waits.
``latency_last`` takes each update's figure and ``latency_max`` keeps the
largest since reset.

Host access
-----------

Host reads are served in SRAM cycles that the microprogram leaves free. The
microprogram never holds the port for more than 30 cycles in a row (the
assembler refuses a program that does), so a read is granted within 32
cycles. The read data is returned with ``host_filt_rvalid`` two
cycles after ``host_filt_gnt``. A write to a parameter word or to the inactive
line-of-sight bank is taken into a one-word buffer, which is written in the
next free cycle. A parameter word written during an update goes to its shadow
word, 32 words above it, and a flag per parameter marks it held. Once the
filter is idle, the held words are copied to their parameter words in SRAM
order, three cycles each, and no update starts before the last copy. The
update under way therefore keeps the old values, every write of a burst is
taken, and a later write of a word replaces an earlier one, including its held
copy. During the initialization the buffer keeps a parameter or line-of-sight
write until the initialization ends.

The buffer is empty again within 32 cycles of every write outside the
initialization, and host writes are at least 24 SPI bits apart. The
initialization ends within 615 cycles of the ``CTRL`` write that starts it and
within 560 cycles of the rise of ``rst_n``, while the host's first window write
after either arrives 790 cycles later at the earliest. A write is therefore
granted within two cycles of its request. Any other write is answered with
``host_filt_gnt`` and ``host_filt_err`` together and changes nothing. A read
during an update returns the SRAM contents at that moment, and a read of a
held parameter word returns the old value until its copy.

Microarchitecture
-----------------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Worst path
   * - fetch
     - next program counter, ROM read, decode into the instruction register
     - 3.64 ns
   * - issue
     - operand and addend selection into the operand registers
     - 2.73 ns
   * - M1
     - twelve radix-4 Booth partial products of ``a * b``, the addend row
       ``c * 2^s`` and a constant row, reduced by six levels of carry-save
       adders into a 56-bit sum and carry register
     - 3.67 ns
   * - M2
     - carry-propagate add of sum and carry into the 56-bit term register
     - 3.26 ns
   * - ACC
     - 56-bit add of the term to the accumulator (chained operation) or to
       zero, with its feedback in the same cycle
     - 3.53 ns
   * - WB
     - shift, saturation, write of the register file and the lane result
       register
     - 2.71 ns

The term of M2 is the whole operation except the chained accumulator:
product, addend and rounding constant. The constant row holds the offsets of
the inverted sign bits of every row, the carry-in of the last negative digit
and, for an operation that starts a chain, the rounding bit
``2^(s-1)``. To subtract, the Booth digits are negated instead of the
product, so that ``-(a * b)`` stays exact for ``b = -2^23``. The accumulate
stage then adds two registered values, which keeps the add and its feedback
in one cycle.

The worst paths are register to register, from the netlist of
``tests/unit/nav/synth.tcl`` (the flow's synthesis and delay-driven ``abc``
script) timed by ``tests/unit/nav/timing.tcl`` at the slow corner (1.08 V,
125 C) with ideal clocks and no wires, a 7.35 ns clock, 0.22 ns setup
uncertainty and 5% derate. The unit's worst path is the filter SRAM's read
data into its read registers (5.53 ns, mostly the macro's clock to output).
Every other path arrives by 4.0 ns. These figures leave out placement, which
buffers the wide fanout of the program counter into the ROM and of each
operand select into 24 bits of multiplexer and adds wire delay. The issue
stage therefore starts from registered selects, and the ROM sits only in the
fetch stage.
With yosys' default ``abc`` script, which maps for area and buffers no net,
the accumulate stage takes 8.6 ns, so that mapping is not used.

A result written in WB can be read by an operation issued five cycles after
the one that produced it. A chained operation issued in the next cycle takes
the accumulator directly.

Operands
~~~~~~~~

The register file has 32 entries of 24 bits: ``x[0..7]``, ``ph[0..7]``,
``K[0..7]`` and eight scratch entries (``ex``, ``ey``, ``ez``, ``y`` and
four more). Each entry is written by one lane only, so that no entry needs a
choice of write data. Lane 0 writes the entries of the state pairs 0 and 3
(offsets 0, 3, 6 and 7 of the ``x``, ``ph`` and ``K`` groups) and the even
scratch entries, lane 1 all others. The kind map keeps every entry with its
lane.

Each operand has its own set of sources, and the assembler refuses an
operation that names any other.

.. list-table::
   :header-rows: 1

   * - Operand
     - Register file
     - Read registers
     - Other
   * - ``a``
     - ``x`` and ``K``, lane 0 also ``ex``, ``ey`` and ``ez``
     - 0, 1 and 2
     - measurement, reciprocal, constant
   * - ``b``
     - ``ph`` and scratch
     - 0 and 1
     - reciprocal, constant
   * - addend
     - the ``x`` and ``ph`` entries of its own lane
     - 1 and 2
     - zero, accumulator

The measurement is the slot's code or carrier field in read register 0, and
the constant comes from a 16-entry table in the ROM. The kind map is applied
to state-indexed entries and to the halves of covariance words when an
operation asks for it.

SRAM port
~~~~~~~~~

Read data of the filter SRAM is captured in the register that the read
names (three read registers of 48 bits) or in the host read register, two
cycles after the request. The microprogram has the port first. Host reads,
buffered host writes, reads of held parameter words for their copy and
measurement slot writes use cycles in which the microprogram does not access
the SRAM, in that order of priority.

Reciprocal
~~~~~~~~~~

The reciprocal unit divides 2\ :sup:`32` by ``S`` with two restoring steps
per cycle, starting from a partial remainder of 256. ``S`` of 512 or less
saturates at once, and ``S`` of 0 or less gives 0. Otherwise 12 cycles give the
24-bit quotient.

Microsequencer
~~~~~~~~~~~~~~

The ROM is read with the next program counter, and the word is decoded into
the instruction register at the same clock edge at which the program counter
takes that address. The instruction under execution therefore comes from
flip-flops. The next address is formed from the instruction register and the
condition, so a taken branch still costs no cycle, and the program runs in
exactly the cycles that it would with the ROM read from the program counter.
An instruction has a sequence field, a memory field, one operation field per
lane and control bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Values
   * - sequence
     - next, jump, branch if true, branch if false, wait until true, loop on
       the counter, halt
   * - condition
     - no channel left, kind 1, rejected, reciprocal done, monitor done, context
       write free
   * - memory
     - none, read into read register 0 to 2, write of the two lane results;
       address absolute, line-of-sight of the current channel, slot of the
       current channel, or counter
   * - lane operation
     - enable, ``a``, ``b`` and addend source with indices, chained, negate,
       shift 16 or 22, write and destination, kind map on indices, kind map on
       word halves
   * - control
     - start reciprocal, pick next channel, load channel set, set kind, load
       counter, post context write, write zero

The fetch decodes each operand's source into a one-hot select and applies the
kind map to register indices, word halves, the measurement field and the
result swap of a write, using the kind that holds when the instruction
executes. The issue cycle is then an and-or of registered selects. A
constant operand keeps its table index in place of the register index. The
words at the two entry points are constants that replace the ROM output at a
start, so the start condition does not pass through the ROM. The condition
"no channel left" is a flag registered beside the channel set, so a branch on
it does not wait for a 24-bit reduction before the ROM read.

The instruction register holds 134 bits and loads whenever the program
counter does. Between updates it holds the word at the program counter after
the halt, which has no effect because every field acts only while the
sequencer runs.

A wait stops the sequencer until its condition holds. Operations already
issued run on, and the assembler checks that no instruction depends on an
operation landing later than its fifth cycle, so the length of a wait never
changes a result. The wait on the monitor raises ``mon_valid`` with ``y`` and
``r``, which stay unchanged until ``mon_done``. The instructions of a wait
(and the context post that goes with one) take effect in the cycle in which it
ends.

Microprogram
------------

The microprogram source is ``model/nav_microcode.py``. It places each
block's operations by cycle, checks port and lane use, that every read register
and lane result holds the value an operation names, that no register is read
while a write to it is under way, that every register write runs on the lane
of its entry and that every operand has one of its own sources, and then
assembles the ROM (238 instructions of 115 bits,
``python3 -m model.nav_microcode --list``). Its parts are:

.. list-table::
   :header-rows: 1

   * - Part
     - Work
   * - initialization
     - zero all 256 words (every other cycle left free), write the defaults
   * - update start
     - read the transition parameters, compute ``g_kl``, predict ``x``
   * - prediction
     - six off-diagonal and four diagonal blocks of ``P``
   * - channel loop
     - pick the next channel to update, read its line-of-sight words and slot,
       copy ``ex``, ``ey`` and ``ez`` into scratch registers
   * - scalar update
     - steps 1 to 8 above, 18 covariance reads for ``P h'``, the
       variance, the reciprocal, the gain, the monitor, and a read, update and
       write of the 18 covariance words with the state update in the free lane
       slots
   * - write-back
     - ``u``, ``d`` and ``t``, then one context word per enabled channel
   * - end
     - ``keep``, the ``x`` copy, halt

Cycle budget
------------

The microprogram runs in a fixed number of instructions. Waits add the
reciprocal (11 cycles after its start instruction), the monitor's response and
the context port's grants. The bound runs from the last measurement to the last
rate word.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - start and prediction
     - 78
   * - channel set-up, per updated channel
     - 8
   * - scalar update, without waits
     - 84 (83 for the carrier update)
   * - reciprocal wait, per scalar update
     - 11
   * - write-back set-up, per channel, end
     - 11, 8, 19

.. list-table::
   :header-rows: 1

   * - Channels
     - Without waits
     - With waits, monitor answering in 2 cycles
   * - 6
     - 1,208
     - 1,355 (unit testbench)
   * - 24
     - 4,502
     - 5,117 (unit testbench), bound 8,000
   * - 30
     - 5,600
     - 6,371

The 30-channel figure with waits adds 209 cycles per channel to the
24-channel run. When the next window completes during an update, the next
update's last rate word follows its completion by at most one channel, the
write-back and a whole update. Each cycle of monitor response costs 48 cycles at 24
channels, so a monitor that answers in 8 cycles gives about 5,400.

Ports
-----

Ports beyond those of the integration notes:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk_aon``
     - in
     - ungated core clock for ``clk_req`` and its wake-up logic
   * - ``clk_filt``
     - in
     - gated clock of the filter SRAM
   * - ``filt_clk_req``
     - out
     - request of the filter SRAM clock, equal to ``clk_req``
   * - ``meas_idle``
     - in
     - the discriminator holds no dump and no measurement
   * - ``cycle_count[15:0]``
     - in
     - free-running count of core cycles on ``clk_aon``

``clk_req`` is registered on ``clk_aon``. It is high while the
initialization, the rejoin or an update runs, while an update is due or every
enabled channel has completed the window, while a measurement, host access,
buffered write, held parameter word, slot or completion-bit clear or context
write is pending, and in the cycle after ``disable_fall``. A transfer on the
measurement and host ports is accepted only in cycles in which ``clk_req`` is
high.

Verification
------------

The model (``model/nav.py``) executes the ROM words cycle by cycle with the
lane timing above. A test runs it against a floating-point Kalman filter with
the same equations, with and without transition terms and with rejected scalar
updates, and stops at any SRAM word read before it was written. The unit
testbench of ``bz_nav`` drives host writes (accepted and refused),
line-of-sight swaps, measurements (repeated, ahead of their window and out of
range), dropped channels and the update trigger, with the clock gate modelled
and the monitor and context port answering after random delays. It compares
every monitor request, every context write and a read-back of the SRAM with the
model's vectors, and measures the update length. For the trigger it checks that
an update starts within eight cycles of the measurement that completes the
window and never earlier, that a window with a channel that sent nothing or
only an early measurement waits for the lanes, that an early measurement
followed by a final one completes the channel, that a channel disabled and
enabled again after completing must complete anew, that a completed window
starts its update with the lanes still short of block ``b(n - 1) + 2``, that
``latency_last`` and ``latency_max`` equal the cycles from the completion to
the last grant, saturating at 65,535 when one
grant is held for 70,000 cycles, that a reset with the lanes at block 200,000
or later rejoins at the current window with no update for a past one, and that
after a reset with the lanes 40 blocks short of the wrap of the block count
five windows run across the wrap of the sample time with every measurement
taken. A lane testbench drives 200,000 random operations through one lane, with
the extreme operands (-2\ :sup:`23`, 2\ :sup:`23` - 1, -1, 0 and 1) in three of
every eight, and checks every result against the operation's equation.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
   * - model against floating point
     - ``python3 -m tests.unit.nav.test_nav_model``
   * - lane testbench, unit testbench with three seeds, and the 6- and
       24-channel cycle counts
     - ``tests/unit/nav/run.sh``
   * - discriminator and filter together across the wraps of the sample time
       and of the window number
     - ``tests/unit/wrap/run.sh``
   * - ``RATE_LATENCY`` with epochs early, in the middle and late in the
       window (one, 24 and, with five lanes, 30 channels), and the rates of
       every block against the rule of the rate sets, in the core
     - ``tests/repairs/rate_latency/run.sh``, ``tests/repairs/rate_sets/run.sh``
   * - cells and stage timing of the unit alone
     - ``yosys -c tests/unit/nav/synth.tcl``, then
       ``sta -no_init -exit tests/unit/nav/timing.tcl``
