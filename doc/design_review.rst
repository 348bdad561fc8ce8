Design review
=============

The plan was reviewed against the requirements before design work began, and
a second reading of the plan and requirements followed. Each finding below
gives the failing case, its severity, the fix taken into the specification,
and the test or run that covers it, with its present result.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A capture restart of the ``fe_clk`` side alone makes the write pointer
       jump from 310 to 0. Six Gray bits change at once, and the core can read
       256 or 54, so a lane processes stale samples or raises a false overrun.
     - serious
     - The restart resets both sides, releases the core side only after the
       ``fe_clk`` side has released with the pointer at 0, lanes wait for the
       first complete block, and ``STATUS.sample_break`` is set.
     - bench run ``restart``: restarts after several sample counts and with the stream running, checking the block count, no false overrun and ``sample_break`` (passes)
   * - R2
     - A synchronizer in ``spi_sck`` would need the first two edges of the
       first frame after reset, so that frame is decoded wrongly.
     - serious
     - The ``spi_sck`` frame decoder is reset while ``spi_cs_n`` is high,
       and released by ``spi_cs_n`` falling. The transfer toggle, the held
       word and ``frame_valid`` see only the chip reset.
     - bench runs ``resets`` and ``restart``: an SPI access as the first
       frame after each reset, back-to-back frames (pass)
   * - R3
     - SRAMs start random. At the first update about half the channels would
       fail the spoof test, and the filter would start from random x and P.
     - serious
     - The filter's initialization microprogram writes x, P and every
       parameter word, the monitor clears a channel's slot when it is
       enabled, and the discriminator counts written history words.
     - bench run ``spread`` from random register and SRAM contents, with no
       interrupt allowed before the first measurement (passes); sign-off gate
       simulation from random and all-ones starts (not run yet)
   * - R4
     - A dump can arrive while the update that needs the previous epoch runs,
       and an epoch can cross into the previous block, so one measurement is
       applied twice.
     - serious
     - Dumps carry their sample time, update ``n`` takes the measurements of
       window ``n``, and two slots per channel by window parity hold a dump
       that arrives during an update.
     - bench runs ``workload`` (dumps during updates) and ``cases`` (epochs
       ending on the last sample of a block and on the first of the next)
       (pass)
   * - R5
     - A host write to a tracking channel's context is overwritten by the
       lane's save, and a host setup can be overwritten by the filter.
     - serious
     - The host writes a slot only while its channel is released, lanes never
       load or save a disabled slot, the filter writes only enabled slots,
       and enabling a channel applies the setup.
     - bench run ``cases``: refused context write, channel added while others
       track (passes)
   * - R6
     - Lane 0 reads ring1 1.3 mm away. After 5.34 ns of clock-to-output,
       OCV and setup, 1.09 ns is left for about 0.98 ns of wire and mux.
     - serious
     - Every SRAM read lands in a register beside its pins, and reads take
       two cycles.
     - placed timing at the slow corner with the SRAM read paths reported
       (run records)
   * - R7
     - The trunk from the southwest root to the northeast is about 3.0 mm.
       With stock buffer spacing it takes 1.9 ns, and insertion reaches
       3.8 ns.
     - serious
     - Long trunks are placed ``sg13g2_buf_16`` chains about 500 um apart on
       double-width wires, and the tree is built only below them.
     - trial clock tree on the placed design (run records); insertion and
       skew script (scripts/clock_tree.sh) on every routed run: release run
       rc3 passes, 2.992 to 3.458 ns at the slow corner, skew 0.466 ns
   * - R8
     - Always-on, ``fe_clk`` and ``spi_sck`` flops are 660 to 810 of about
       6,800, so the gated share is 88% to 90.5%.
     - serious
     - Registers are gated by their write strobe, the time counter above its
       low bits by its carry, and the ``fe_clk`` domain by the capture
       enable.
     - gated-flop script on the first synthesis: 95.1% of 7,361 flops gated
       (run records); routed netlists not yet
   * - R9
     - At 30 channels, eight innovations and one statistic per channel need
       270 words of a 256-word SRAM.
     - serious at LANES = 5
     - Innovations are stored as 16-bit pairs, giving 32 slots of eight words.
     - elaboration assertion in ``barbizon_core`` (stops LANES = 6); bench run
       ``cases`` reads the monitor slot of channel 23 (passes); no LANES = 5
       build is simulated
   * - R10
     - A plain ``set_output_delay -4.65`` also sets the minimum, which needs
       4.65 ns of hold at the fast corner.
     - minor
     - -4.65 ns is the maximum output delay only, and the minimum is 0.
     - sign-off sdc check in the early run (passes); slack check needs a routed database
   * - R11
     - IOPadOut16mA allows 2.1 pF at the slow corner against a 10 pF board
       load.
     - minor
     - Each output pad's outside pin is listed under
       ``[[timing.macro_pin]]`` with the board-load reason.
     - sign-off electrical check (needs a routed database)
   * - R12
     - The covariance update needs 18 reads and 18 writes after the gain is
       known, so an update takes about 95 cycles, not 70.
     - minor
     - x, the gain and P·hᵀ stay in registers. The plan is 5,200 cycles at
       24 channels.
     - bench run ``workload``: ``FIGURE rate_update_cycles`` 5,357 against
       8,000 (passes)
   * - R13
     - The east edge left 13 um of slack for history 0, the monitor SRAM and
       their halos, and capture did not fit the northeast corner.
     - minor
     - History 0 and the monitor SRAM lie end to end with a 10 um gap,
       capture sits at the east end of the lane band, and a core side of at
       least 1,550 um is checked at RTL freeze.
     - floorplan check in CI on the placed database
   * - R14
     - At LANES = 5 no edge has room for a fourth history SRAM.
     - minor
     - It goes beside the context SRAM, and that floorplan is reviewed again.
     - only if LANES = 5 is chosen
   * - R15
     - A host read served last behind lane swaps and rate write-back can wait
       about 104 of the 108 cycles of the dummy byte.
     - minor
     - The arbiter serves the host first, within 32 core cycles.
     - bench run ``cases``: host reads while lanes swap and the filter writes
       back (passes); whether a read meets the write-back in the same cycle is
       left to chance
   * - R16
     - Bounding insertion and skew with the sign-off command's figures was
       proposed.
     - not adopted
     - The command's figures leave out SRAM clock pins, which the targets
       include.
     - none

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A code epoch lasts slightly more or less than a window at high Doppler,
       so an enabled channel can have no epoch end in a window, or two. An
       update that waited for every channel would then never start.
     - serious
     - A channel completes a window with a measurement whose epoch ended after
       the window's third sample, or when every lane has passed the window's
       last block. Update ``n`` starts once every enabled channel has
       completed. A missing measurement is skipped, and of two the later one
       is kept.
     - bench run ``cases``: one channel with two epoch ends in window 0 and
       one with none, at the extreme code rate offsets (passes)
   * - S2
     - Nothing supplied the filter with line-of-sight rows or the satellites'
       Doppler, so the first write-back moved every carrier by the
       satellite's Doppler and lock was lost.
     - serious
     - The host writes line-of-sight and Doppler data per channel into an
       inactive bank of the filter SRAM and requests a swap, which happens
       only between updates.
     - bench runs ``workload`` and ``cases``: line-of-sight banks written and
       swapped before tracking, rates compared with the model (pass)
   * - S3
     - A capture restart or tracking reset in the middle of a lane pass left
       channels with contexts from different sample times and half-filled
       measurement slots.
     - serious
     - A capture restart includes a tracking reset, and a tracking reset
       clears every channel enable, slot, drop and late flag. Lanes rejoin at
       the next complete block.
     - bench run ``resets``: tracking reset and capture restart in
       mid-traffic, then operation (passes)
   * - S4
     - A channel disabled and reassigned within one window could feed the old
       satellite's measurement to the next update.
     - serious
     - A disable invalidates both measurement slots, and ``CH_BUSY`` stays
       high until the lane, discriminator and filter have released the
       channel. Context writes and a new enable are refused until then.
     - bench run ``cases``: an early epoch on a channel disabled before the
       update, an enable refused while the channel is held (passes)
   * - S5
     - The host could not set the sample at which a new channel's code phase
       applies, so the replica could start one block (64 chips) late.
     - serious
     - Context word 6 holds a start block. The lane runs the channel first on
       that block, and reports a late start without running if it has passed.
       ``BLOCK_COUNT`` is readable.
     - bench run ``cases``: start block and late start (passes)
   * - S6
     - The 1PPS counter had no defined relation to sample time, so 1PPS
       drifted against the filter's clock solution.
     - serious
     - ``TIME_LATCH`` records the time count at each block boundary with the
       block number, and ``TIME_STEP`` and ``TIME_RATE`` steer 1PPS.
     - bench run ``time``: time latch, phase step and rate steering of 1PPS
       (passes)

Resets and mutants
------------------

These rows record a reading of the reset plan against the requirement that
every reset be long enough for the clocks, pipelines and handshakes that it
clears, and the control mutants that the sign-off draw leaves alive.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - The plan gave 200 ns of ``rst_n`` without showing what it covers, and
       no length for the frame reset or the generated resets.
     - minor
     - The specification derives each minimum from the edges that each domain
       needs while the reset is held and from the restart handshake.
     - bench runs ``sweep`` and ``ports``, every reset at that length
       (pass)
   * - V2
     - A chip reset while a write's toggle passes its synchronizer could leave
       the toggle and the edge detector unequal, so that a stale write lands
       after the reset.
     - serious
     - The toggle, its synchronizer, the edge detector and the held word all
       take the chip reset.
     - bench run ``sweep``: chip reset in each core cycle of a write and of a
       window read and its read word (passes)
   * - V3
     - A chip reset while the block field crosses could leave the core's
       pointer copy ahead of the cleared count, or a word half packed, so a
       block is counted early after the reset.
     - serious
     - Both sides of the pointer and the capture enable synchronizer take the
       chip reset.
     - bench run ``sweep``: chip reset in each core cycle of the capture
       enable and of the block pointer, the next block counted at its exact
       ``fe_clk`` edge (passes)
   * - V4
     - A chip reset inside the capture restart could leave the ``fe_clk``
       side in reset with the core side waiting for it.
     - serious
     - The restart state machine and both of its synchronizers take the chip
       reset.
     - bench run ``sweep``: chip reset in each of the 88 core cycles from the
       restart's write (passes)
   * - V5
     - A capture restart while the block field crosses could count a block
       from before the restart after it.
     - serious
     - The core side stays in reset until the ``fe_clk`` side has released
       with the pointer at 0, and 16 cycles more.
     - bench run ``sweep``: restart in each core cycle of the block pointer
       (passes)
   * - V6
     - The outcome of a host access inside a tracking reset cannot be shown
       with ``fe_clk`` running, because the reset ends long before the next
       frame.
     - minor
     - The testbench stops ``fe_clk`` during a capture restart, which then
       holds its tracking reset.
     - bench run ``ports``: ``CH_EN`` and context writes dropped, context read
       zero, ``host_err`` set, register access served (passes)
   * - V7
     - A simulation from random values clears a register whose reset input
       starts low only on a clock edge, and ``spi_sck`` is stopped.
     - minor
     - Unit clocks run while their reset is held, the chip reset lasts three
       edges of each clock, and the testbench gives the ``spi_sck`` domain an
       empty frame.
     - bench runs ``spread``, ``sweep`` and ``ports`` from random contents
       (pass); gate simulation from random starts (not run here)
   * - V8
     - A frame reset that cleared the transfer toggle or the held word would
       lose a write whose toggle is still in its synchronizer when
       ``spi_cs_n`` rises.
     - serious
     - The toggle and the held word take only the chip reset (R2).
     - bench run ``sweep``: frame end in each of the 12 core cycles after a
       write's last data bit (passes, and fails with the held word on the
       frame reset)
   * - M1
     - Mutant: the filter's guard is not cleared by a window step.
     - test gap
     - The filter has no guard, because the lanes keep each channel's
       previous rates (Specification, Navigation filter).
     - none needed; the lanes' rate-set choice has its own mutant check
       (rate testbenches, in ``make ci``)
   * - M2
     - Mutant: the discriminator's read-valid flag has no reset.
     - test gap
     - None. Every reset clears it at the first clock edge in both designs,
       with the same outcome at the host.
     - none, listed survivor
   * - M3
     - Mutant: a lane's passed flag is stuck at 1 after a block.
     - test gap
     - None. It differs only before the first block after a reset, where the
       filter reads both values alike.
     - none, listed survivor

Floorplan review
----------------

The floorplan with every SRAM on a core edge (run record floorplan_fp2) was
reviewed against the requirements and the plan before routing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The context and filter SRAMs on the west edge (R90) have their
       periphery supply pins (``VDD!``) in a band 39 um wide beside the pin
       edge. No TopMetal1 strap crossed it at the 13.6 um offset, so only 4 of
       the context SRAM's 68 pins and 4 of the filter SRAM's 52 met a via,
       and the rest were fed through the macro's own wiring.
     - serious
     - The TopMetal1 straps start 0.6 um inside the core's west edge, and
       every supply pin of the eight SRAMs meets a via.
     - floorplan check in CI, items ``macro/ROLE/grid/PIN``: fails on the
       earlier offset, passes on the floorplan of run r2
   * - F2
     - The spoof monitor to filter paths had +0.009 ns at global route with
       ideal clocks. The two units hang from different root gates, so about
       2.8 ns of clock path is not shared, and the 5% derates take about
       0.28 ns of it.
     - serious
     - None in the RTL yet. The paths are judged with the routed tree and
       repaired there; a register stage at the filter's side (48 cycles of
       the 8,000-cycle bound at 24 channels) follows if they still miss.
     - sign-off slack of the routed run: release run rc3 meets setup, and
       its worst path is this one (``u_spoof/done_q`` to the filter's
       ``g_operands[1].c_source[3]``) at +0.032 ns
   * - F3
     - The discriminator to filter paths had +0.606 ns in the same run, which
       the derates on unshared clock paths leave at about 0.33 ns, less than
       the skew that the limit allows.
     - moderate
     - As F2.
     - sign-off slack of the routed run: met in release run rc3, whose
       worst setup path anywhere is +0.032 ns
   * - F4
     - The spoof monitor's multiplier missed by 0.566 ns at global route
       before any clock tree, in every floorplan candidate.
     - serious
     - Repair at global route on the routed lengths; a second multiplier
       stage in the RTL if it still misses after routing.
     - sign-off slack of the routed run: met in release run rc3, whose
       worst setup path anywhere is +0.032 ns
   * - F5
     - The pin channel rule used the 0.42 um pitch of the horizontal layers
       for the rotated SRAMs too, whose parallel layers have a 0.48 um pitch.
     - minor
     - The pitch follows the edge: 45 um for the context SRAM and history 0,
       35 um for the filter SRAM and 25 um for the monitor SRAM.
     - floorplan report of run r2
