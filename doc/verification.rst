Verification plan
=================

The chip is verified against a Python reference model, which is written from
the specification and is bit-exact wherever the testbench compares. Processing
depends only on the sample stream and the host's accesses, because lanes work
block by block and the filter is started by sample time. The model therefore
runs at transaction level and the testbench compares at quiescent points,
after the front end has stopped and the lanes and filter have finished.

Testbench
---------

The top-level testbench ``barbizon_tb`` drives ``barbizon_chip`` through its
pins only: an SPI master at 10 MHz, a front end at 16.368 MHz that follows the
interface's sample rule, the core clock, ``rst_n`` and the test pins. Each run
executes a script of SPI accesses, waits, resets and pin checks that is
generated, with the expected read values, by the case generator from the
model. A watchdog ends a run that stops making progress.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - 24 channels tracking, one filter update inside a 40,000-cycle window,
       ``FIGURE rate_update_cycles``, power window
   * - ``six``
     - channels 0 to 5 with one update, power window
   * - ``spread``
     - six channels over all lanes with one update
   * - ``idle``
     - no channel, capture stopped, SPI and time counter running, power window
   * - ``spoof``
     - a channel whose innovations grow, drop, interrupt, monitor words
   * - ``resets``
     - each reset alone in mid-traffic and an access in the first cycle after
       it
   * - ``restart``
     - capture restarts at several pointer values (R1)
   * - ``cases``
     - review cases R4, R5, R9, R15, S1, S4, S5
   * - ``time``
     - time counter, 1PPS, phase and rate steering, time latch
   * - ``rejoin``
     - a tracking reset after 255 blocks, the filter's rejoin window
   * - ``sweep``
     - every reset at its minimum length in each core cycle of a transfer
       between clocks, from random register and SRAM contents
   * - ``ports``
     - SPI, sample and host accesses while the logic behind them is in reset,
       and each reset after random register values and traffic, from random
       contents with another seed

The last two runs are listed in the sign-off configuration as a second bench
of the same top, so they count for coverage and mutants, and the
``bench`` check itself runs the ten above them.

The run ``early_epoch`` (``tests/early_epoch``, in ``make ci``) uses the same
testbench with a script of its own, made by ``tests/early_epoch/gen.py`` with
the case generator's steps and the model. It is not one of the sign-off
command's runs. It checks the filter's rule for an epoch in the first three
samples of a window, with one channel on each lane, in two streams after a
chip reset:

* Channel 0 ends an epoch at sample 0 of window 0 and, at the top code rate
  offset, another at sample 16,367. The other three channels complete the
  window at samples 5,167, 8,367 and 11,567. Update 0 must wait for channel
  0's second epoch and apply its measurement. ``STATUS`` (with
  ``slot_overrun``), the contexts, the history and monitor words and the
  filter state are compared with the model after update 1.
* The four channels end their epochs at samples 3, 4, 5 and 6 of every
  window, so windows 0 to 2 complete in their first block. Each update must
  be done within the rate bound of 8,000 cycles plus one lane pass of a block
  (14,800 cycles) after that block arrives, long before the lanes pass the
  window's end, and every word is compared with the model at the end.

The generator checks in the model that every epoch falls on the sample
planned for it and that the model raised no slot overrun.

Resets
------

Every reset is applied at the minimum length that the specification gives
(chip reset 200 ns, frame gap 200 ns, the capture restart and the tracking
reset as generated). ``sweep`` and ``ports`` start with every variable,
register and memory random (Verilator's random initialization, seeds 1
and 2), and the first chip reset must bring every register to its reset value,
read and compared with the model, with ``fe_en`` low and ``irq_n`` high.

``sweep`` moves the assertion of a reset one core cycle at a time across each
transfer between clocks. The testbench arms the chip reset at a delay after a
rising ``spi_sck`` edge of the next frame or after the ``fe_clk`` edge that
registers a given ring sample, and gives up the frame under way at its next
bit, as a host does. The capture restart comes from a ``CTRL`` write, so it
is moved by resuming a paused ``fe_clk`` at a set delay after a rising
``spi_sck`` edge of that write.

.. list-table::
   :header-rows: 1

   * - Reset
     - Transfer
     - Delays (core cycles)
     - Check after the reset
   * - chip reset
     - write toggle, from the 32nd data bit of a ``SPOOF_K`` write
     - 0 to 7 (written at 4)
     - ``SPOOF_K``, ``SPOOF_H`` and ``STATUS`` at reset values, so no write
       lands after the reset
   * - chip reset
     - read toggle and read word, from the last address bit of a context read
     - 0 to 11 (read word taken at 7), and 0 to 3 from the last dummy bit
     - the next read of the word, both halves
   * - frame reset
     - ``spi_cs_n`` rising after the last data bit of a context high-half
       write and the last address bit of a read
     - 1 to 12 (7 onwards with ``spi_sck`` low)
     - the word reads back the value written, in the frame 200 ns later
   * - chip reset
     - capture enable, from the 32nd data bit of the ``CTRL`` write
     - 0 to 29 (through the ``fe_clk`` synchronizer by 29 at the latest)
     - ``fe_en`` low, ``CTRL`` and ``BLOCK_COUNT`` zero, then the next block
       counted at exactly the second ``fe_clk`` edge after its last sample
       (after each of the first 16 points, and once after the last)
   * - chip reset
     - block pointer, from the ``fe_clk`` edge at which the Gray field
       changes
     - 0 to 15 (count at 4)
     - ``BLOCK_COUNT`` and ``TIME_LATCH_BLOCK`` zero
   * - capture restart
     - block pointer, from the ``fe_clk`` edge at which the Gray field
       changes
     - 0 to 15 (the restart acts 4 cycles after the write)
     - ``STATUS.sample_break``, ``BLOCK_COUNT`` zero, and one block counted
       after a further 1,224 samples
   * - chip reset
     - capture restart handshake, from the 32nd data bit of the ``CTRL`` write
     - 0 to 87 (the handshake ends at 67)
     - ``STATUS`` zero, then a restart that sets ``sample_break``
   * - chip reset
     - tracking reset, from the 32nd data bit of the ``CTRL`` write
     - 0 to 23 (released at 21)
     - a channel enable taken, ``STATUS`` without ``host_err``

The block is counted exactly. With ``fe_clk`` stopped one edge after the
block's last sample ``BLOCK_COUNT`` must still be 0, and with one more edge it
must be 1, because the word is written at the edge after it is full and the
pointer advances as the SRAM takes it. Both block pointer sweeps pause the
stream there and time the reset from that second edge, at which the Gray
field changes. For the capture restart the testbench resumes ``fe_clk``
during the restart's write, so that the edge falls the given delay before the
write's last data bit.

``ports`` holds ``rst_n`` low through SPI frames that write ``SPOOF_K``,
``CTRL``, ``IRQ_EN`` and both halves of a context word and read two registers,
which must return zero, while a front end that ignores ``fe_en`` drives 1,224
samples. After the release every register holds its reset value, and the next
block is counted at exactly its second ``fe_clk`` edge, as in ``sweep``. A
frame clocked with ``spi_cs_n`` high changes nothing. With ``fe_clk`` stopped, a capture restart cannot finish, so it holds
its tracking reset, and the host then writes ``CH_EN`` and both halves of a
context word and reads that word: the writes are dropped, the read returns
zero, and ``STATUS.host_err`` is set, while ``SPOOF_K`` is written and read
normally and a second restart or tracking reset does not set
``sample_break`` again. When ``fe_clk`` runs again the restart ends, the
context word holds its old value, and ``CH_EN`` is taken. Then each of the
three resets is applied in the middle of traffic, after random values in
``SPOOF_K``, ``SPOOF_H``, ``IRQ_EN``, ``TIME_PERIOD``, ``TIME_RATE`` and
``PPS_WIDTH`` and with three random channels tracking. The registers that the
reset clears and those that it keeps are compared with the model, and two
channels tracked after the last reset are compared word for word.

Project scripts
---------------

The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout and the decks. The project's
own scripts cover the rest: cells per unit, flops per clock branch and the
gated share, the floorplan targets, the insertion delay and skew over every
register and SRAM clock pin, a scan shift through every chain, the three power
windows and a four-state simulation after reset. Each script is seen to fail
once on a bad input.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Commit
   * - bench, ten runs under the sign-off command
     - all pass, 39 s together with every core of the machine busy (about
       30 s on a quiet one)
     - 026c5f1
   * - second bench, ``sweep`` and ``ports`` (coverage and mutant runs of the
       sign-off command)
     - both pass, 5.1 s and 1.4 s in the coverage build
     - 026c5f1
   * - mutants, both benches
     - 30 of 30 overall, 17 of 20 in control logic (the three survivors
       below); the draw is unchanged, and the design's own bench alone also
       gives 30 and 17
     - 026c5f1
   * - mutants, both benches, after the lanes' previous rates replaced the
       filter's guard
     - 29 of 30 overall, 17 of 20 in control logic, the four survivors in the
       lanes' rate-set choice (below); the design's own bench alone also gives
       29 and 17
     - 0e4070d
   * - mutants and coverage, both benches, after the five repairs of the host
       path, the frame and chip resets and the rate sets
     - mutants 27 of 30 overall (2 set aside by rule), 17 of 20 in control
       logic, the six survivors in the lanes' rate-set choice and the SPI
       slave's frame flag (below); coverage 98.3% of lines, 98.0% of branches
     - 8276f8d
   * - mutants and coverage, both benches, after the repair of updates in
       series
     - mutants 26 of 30 overall, the bar, and 17 of 20 in control logic; the
       new survivor is the filter's early end of the channel loop stuck off
       (``cut`` in ``bz_nav``), since no case of the released benches has two
       windows complete within an update's time, and
       ``tests/repairs/rate_series/mutants.sh`` kills the same mutant
       (``cut_never``); coverage 98.3% of lines, 98.0% of branches
     - d8e9d2b
   * - coverage, both benches
     - 98.7% of lines, 98.3% of branches (98.6% and 98.2% by the design's own
       bench alone, which binds at a release)
     - 026c5f1
   * - lost resets applied by hand, not in the sign-off draw: the packer's
       slot count, the core's copy of the block field, ``fe_reset_q`` and the
       capture reset flop
     - ``sweep`` fails on each (28 to 41 errors), as does ``resets``
     - 22edee8
   * - the transfer toggle and held word on the frame reset instead of the
       chip reset, by hand
     - only ``sweep`` fails, where ``spi_cs_n`` rises one and two core cycles
       after the last data bit of a write; the other eleven runs pass
     - 9bb70a2
   * - gate-level bench under the sign-off command, synthesized and routed
       netlists, three random starts and all ones
     - 20 of 20 pass; ``sweep`` and ``ports`` not run on netlists
     - 4d2aadf (run r1)
   * - scan shift through the four chains of the routed netlist
       (``scripts/scan_shift.py``)
     - every chain passes, ``scan_out`` low with ``scan_en`` low
     - 4d2aadf (run r1)
   * - clock insertion and skew over 7,522 clock pins, routed
       (``scripts/clock_tree.sh``)
     - fails: 4.118 ns and 1.019 ns at the slow corner
     - run r1, names made bracket-free by flow/final.tcl
   * - standard-cell power in the three windows
       (``scripts/power_windows.py``)
     - fails: full load 38.89 mW, idle 23.1%, six channels 43.1%, spread
       six channels 58.1%, 99.6% of pins annotated
     - run r1 at the typical corner, extracted parasitics
   * - four-state reset check (Icarus, RTL as written)
     - passes; fails with ``rst_n`` left unknown
     - b819062
   * - SPI frame under way at a chip reset with the host clocking on after
       ``rst_n`` rises, and frames that start inside the reset
       (``tests/repairs/frame_reset/run.sh``, four and five lanes)
     - passes; before the repair the frame's tail wrote ``SPOOF_K`` and
       ``TIME_PERIOD``, and a frame from inside the reset was decoded one bit
       late (26 failed checks)
     - 9cb7ea0
   * - chip reset 0.05 to 0.5 ns before the clock edge of 42 SRAM accesses,
       with every SRAM pin, SRAM clock and root clock gate enable watched
       (``tests/repairs/sram_reset/run.sh``)
     - passes, with no change away from a clock edge and all 42 accesses
       completed; before the repair every group of pins changed as ``rst_n``
       fell and all 42 accesses were dropped
     - 9cb7ea0
   * - window matching across the sample-time wrap, discriminator and filter
       (``tests/unit/wrap/run.sh``) and chip model (``tests.model.test_wrap``)
     - passes with no slot overrun and a code and a carrier check for every
       measured channel in each update; at acc8d66, before the fix, every
       measurement after the wrap was dropped as a slot overrun
     - 4c9243b
   * - ``RATE_LATENCY`` after each update and the rates of every block, in
       the core, with the epochs at samples 166, 39 and 9,000 of the window
       for one channel, 39 to 545 for 24 channels and 39 to 677 for 30 on
       five lanes (``tests/repairs/rate_latency/run.sh``)
     - passes: 320, 320, 320, 5,357 and 6,721 cycles at most; with the
       guard that the lanes' previous rates replace, 9,724, 17,338, 320,
       14,425 and 15,571
     - fa631a1
   * - an update behind one that started at the lane condition, in the core,
       at four lanes with 23 channels and five with 29 whose epochs end at
       samples 3 to 60, and channel 14 enabled with start block 80, after
       its epoch of window 5, so that window 6 completes by its channels
       before update 5 starts; and with the epochs of each lane's first slot
       in block 96, so that it completes about 2,300 cycles after
       (``tests/repairs/rate_series/run.sh``)
     - passes: update 6's rates 5,660 and 7,022 cycles after window 6
       completed, and 5,581 and 6,994 with the later completion; the code
       checks counted show update 5 applying none and part of its channels.
       Before the repair 10,513, 13,186, 8,347 and 11,034
     - b2f5f6c
   * - the filter's early end of the channel loop never taken, taken in the
       write-back, and taken on the update's own window, each as a mutant of
       a copy of ``bz_nav`` (``tests/repairs/rate_series/mutants.sh``, in
       ``make ci``)
     - passes on the RTL; each mutant is killed, the first by update 6's
       10,513 cycles, the second by a block on rates of the wrong update,
       the third by channel 0's one code check in nine updates
     - b2f5f6c
   * - a channel whose start block lies at or after the apply block of the
       first rates written to it, in set B (34, with ``B`` = 34 and 35) and
       in set A (50, with ``B`` = 51), in the core
       (``tests/repairs/rate_sets/run.sh``)
     - passes: those rates from the start block and the next update's from
       its apply block; before the repair the channel ran with the host's
       carrier rate 0 until the next update wrote over the host's set
     - fa631a1
   * - the lanes' previous rates never taken, never kept, kept for every
       channel of the lane or in every cycle, and the origin bits never set
       or taken at a write grant, each as a mutant of a copy of ``bz_lane``
       (``tests/repairs/rate_latency/mutants.sh``, in ``make ci``)
     - passes on the RTL; each mutant runs a block with the wrong rates
     - fa631a1
   * - each output pad at the board load that each mode's SDC gives its port,
       three corners (``scripts/pad_loads.py --check``, in ``make signoff``
       and, with its bad input, in ``make ci``)
     - passes: ``spi_miso`` 9.73 to 9.75 pF of net load against its 10 pF
       tables, every other output 10.00 pF against 15 pF, 0 of 48 beyond;
       fails with an SDC that puts 10 pF on ``spi_miso``
       (``tests/cases/pad_loads/board_10pf.sdc``)
     - 67ff39b, ``make ci`` on a clean clone
   * - antenna views (``scripts/antenna_views.py``): SRAM input gate areas
       reduced by the macro's own cumulative ratio, cell input gate areas by
       their own Metal1
     - writes the four SRAM copies and the cell table; fails on an SRAM view
       whose own ratio of 195 leaves no room under the limit of 200
       (``tests/cases/antenna_views``)
     - 67ff39b, ``make ci`` on a clean clone
   * - host accesses during filter updates at chip level
       (``tests/repairs/host_path/run.sh``): bursts of two to four parameter
       words, a line-of-sight write behind a held one, a read of every window,
       a parameter write among the copies after an update, and a request kept
       pending by an acknowledge held off
     - passes, every access acknowledged in the order sent, the longest grant
       3 cycles; fails on the RTL before the repair (``ID`` reads 0x00010000,
       word 23 keeps its old value, the held write waits 4,200 cycles), and
       with the filter repaired alone (the pending request replaced)
     - 6643cf4
   * - a pending row of ``scripts/power_windows.py`` that names no judged
       window
     - fails, for that reason, before any window is run
       (``tests/cases/power_windows/pending_unknown``)
     - 9af4e8b, ``make ci`` on a clean clone
   * - the filter's rule for an epoch in a window's first three samples at
       chip level (``tests/early_epoch/run.sh``), and the rule moved to
       samples 4 to 6 and 8 to 10 of the window in progress, and sample 3
       taken as early in place of sample 2, each as a fault in a copy of
       ``bz_nav``
       (``tests/early_epoch/faults.sh``, in ``make ci``)
     - passes on the RTL: updates done 2,094 and 2,077 cycles after the
       lane-condition block in the first stream, and 1,210, 2,218 and 2,202
       cycles after the first block of windows 0 to 2 in the second, against
       14,800; the fault at samples 4 to 6 fails with ``STATUS`` 0x90
       (``slot_overrun``) and channel 0's rate words, monitor words and the
       filter state unlike the model's, and with update 0 of the second
       stream 129,038 cycles after its block; the fault at 8 to 10 fails with
       the slot overrun and the one at sample 3 with update 0 129,882 cycles
       late
     - fe578a1, ``make ci``

The mutants below survive a sign-off draw, the first two groups the present
one and the other two that of 026c5f1. For each, the argument below shows why
no bench run reaches it, and the mutant stays listed.

* The lanes' rate-set choice (``bz_lane``): the previous block's rates kept
  for no channel, for every channel of the lane or in every cycle
  (``previous_rates``), and the origin of set A taken at a write grant
  (``origin_a``). They change a block's rates only when an update writes over
  a set that a lane still loads, which needs epochs in the first two blocks of
  the window, when a channel's start block lies at or after the apply block of
  its first filter rates, or from the third update on, and no bench run has
  any of these. The sign-off draw runs only the chip benches, so
  ``tests/repairs/rate_latency/mutants.sh`` applies these mutants, and the
  previous rates never taken and the origin bits never set, to copies of
  ``bz_lane`` and runs the rate testbenches of the core on the RTL and on
  each: ``make ci`` requires a pass on the RTL and a block with wrong rates on
  every mutant, and requires the check itself to fail with ``--bad``, which
  gives it the RTL as each mutant.
* The SPI slave's frame flag (``bz_spi``, ``frame_valid``) stuck at 1, and
  its set condition stuck at 1, both in the draw over all modules. The flag
  matters only for a frame under way at a chip reset that the host clocks on
  through after ``rst_n`` rises, and the testbench's SPI master ends its frame
  at every reset. ``tests/repairs/frame_reset/mutants.sh`` applies both to
  copies of ``bz_spi`` and runs the frame reset testbench on the RTL and on
  each: ``make ci`` requires a pass on the RTL and a wrong read on each
  mutant, and requires the check itself to fail with ``--bad``.
* The discriminator's read-valid flag without a reset (``bz_disc``,
  ``rvalid_q``). The flag takes ``read_pending`` at every edge of the
  discriminator clock, and ``read_pending`` is reset. Every reset includes a
  tracking reset, which opens that clock at its root gate, so the flag is 0
  from the first edge of any reset in both designs. Its one reader, the host
  access sequence, is reset by a chip reset, and in a tracking reset it
  abandons a history read on that same edge, where a set flag and the abort
  give the same next state and the same zero answer. No input sequence
  therefore tells the two apart. The formal check gives up after its time
  limit instead of proving it.
* A lane's passed flag stuck at 1 after a block (``bz_lane``,
  ``passed_valid_q``). It differs only while a lane with an enabled channel
  waits for the first complete block after a chip reset or capture restart.
  The lane then reports block ``2^24 - 1`` as passed instead of none. The
  filter reads that as no block of window 0 reached, as for none, and its
  rejoin window is 0 in both cases.

No testbench crosses the block-number wrap with the lanes' previous rates,
whose comparisons are modulo 2\ :sup:`24` as before. The series testbench
reaches the early end of the channel loop through a channel that starts after
its epoch of a window. A window that completes by the lane condition because
one channel's epoch moved out of the window, or into its first three samples
with no second epoch in the window, takes the same path in the filter but is
not run.

Branches that no run reaches include a channel disabled between its epoch
dump and the discriminator's load, the written-word count saturating at 32
epochs (33 ms of stream), a ring overrun, a host window access during a
tracking reset, a negative time step across a second, the latency stamp
saturating, and a zero variance in the reciprocal. The filter's sequencer has
defaults for condition and operand codes that the microprogram never uses.

No bench run reaches the wrap of the sample time after 2\ :sup:`34` samples
(about 17.5 minutes). A unit testbench of the discriminator and the filter
together and the chip model start just before it instead, through a rejoin
after a tracking reset. They check that every measurement on either side of
the wrap reaches its update, including an epoch in the first three samples of
the window that holds the wrap and a second one after the wrap in the same
window, and that the window number passes 2\ :sup:`16` without effect. A rejoin
always aligns the windows to the wrapped count, so only the model covers a
later wrap, where a window starts at another offset, with its filter state
preset to that of an uninterrupted run.
