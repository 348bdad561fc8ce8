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
     - all pass, about 21 s together
     - 72b7907
   * - mutants
     - 30 of 30 overall, 17 of 20 in control logic
     - 4c9243b
   * - coverage
     - 98.6% of lines, 98.2% of branches
     - 4d2aadf (run r1)
   * - gate-level bench under the sign-off command, synthesized and routed
       netlists, three random starts and all ones
     - 20 of 20 pass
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
   * - window matching across the sample-time wrap, discriminator and filter
       (``tests/unit/wrap/run.sh``) and chip model (``tests.model.test_wrap``)
     - passes with no slot overrun and a code and a carrier check for every
       measured channel in each update; at acc8d66, before the fix, every
       measurement after the wrap was dropped as a slot overrun
     - 4c9243b

Three control mutants survive, and no legal stimulus is known to reach them:

* The filter's guard not cleared by a window step. A window step needs every
  lane at least 15 blocks past the last update, which is already past the
  guard block, so only a wrap of the 24-bit block count would show it.
* The discriminator's read-valid flag without a reset. A tracking reset comes
  only from a completed SPI write, so no history read is under way, and after
  a chip reset the flag clears within two cycles, long before the host may
  start a frame.
* A lane's passed flag stuck at 1 after a block. It only matters while a lane
  has passed no block, and every reader then gives the same result as for
  block 0.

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
