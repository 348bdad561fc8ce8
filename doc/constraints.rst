Timing constraints
==================

The chip is timed flat in two modes, each with its own SDC file.
``flow/sdc/func.sdc`` covers normal operation with three asynchronous clocks,
and ``flow/sdc/shift.sdc`` covers scan shift, in which all flops run on
``clk_core``. Both files name only ports and clocks, so they apply unchanged
to the synthesized, scan-inserted and routed netlists. Clocks are ideal until
the clock tree is built, and from then on the flow and the sign-off time them
propagated (``set_propagated_clock``, which the mode files leave out).

Clocks
------

Each clock is defined on its input port, ahead of the pad, so the pad's delay
is part of the clock's insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Clock path
   * - ``clk_core``
     - 7.35 ns
     - 50 ns
     - pad, root buffer, root clock gates, trunks
   * - ``fe_clk``
     - 61.09 ns
     - not defined
     - pad, test clock multiplexer ``u_fe_mux``, capture clock gate
   * - ``spi_sck``
     - 100 ns
     - not defined
     - pad, test clock multiplexer ``u_spi_mux`` for the frame registers, and
       an inverter and ``u_spi_fall_mux`` for the ``spi_miso`` register

All clocks have a setup uncertainty of 0.22 ns and a hold uncertainty of
0.05 ns. On-chip variation is modelled by derates of 0.95 (early) and 1.05
(late) on cell and net delays. The SRAMs and pads have slow and fast Liberty
views, so no instance takes the 10% derate for a typical-only view.

No generated clock is defined. Each test clock multiplexer passes one clock in
each mode, chosen by the case analysis on ``test_mode``. In ``func`` the timer
follows ``spi_sck`` through the inverter ahead of ``u_spi_fall_mux``, so the
``spi_miso`` register is timed on the falling edge of ``spi_sck``. In ``shift``
the multiplexers pass ``clk_core``, and ``fe_clk`` and ``spi_sck`` end at
multiplexer inputs that the case analysis disables. The root and register
clock gates are ``sg13g2_slgcp_1`` cells, whose Liberty setup and hold checks
on ``GATE`` time their enables without any constraint of the project's own.

Mode pins
---------

.. list-table::
   :header-rows: 1

   * - Case analysis
     - ``func``
     - ``shift``
     - Effect
   * - ``test_mode``
     - 0
     - 1
     - selects the clocks above, and in ``shift`` holds the resets inactive
       and opens the clock gates through their test enables
   * - ``scan_en``
     - 0
     - 1
     - the scan flops take ``D`` in ``func`` and ``SCD`` in ``shift``, and
       ``scan_out`` is its chain's last flop gated by ``scan_en``
   * - ``scan_in[3:0]``
     - 0
     -
     - removes the paths from the scan inputs into the first flop of each chain

The mode pins change only while the clocks are held low (Integration notes,
section Scan), so each mode sees them constant. The top-level testbench holds
``test_mode``, ``scan_en`` and ``scan_in`` at 0 in all runs and fails a run in
which ``scan_out`` leaves 0. The host unit testbench (``tb_host``) checks that
``test_mode`` holds the resets inactive, opens the gates and puts the
``fe_clk`` flops on ``clk_core``, and the scan shift simulation of the routed
netlist shifts all four chains through in ``shift``. Because ``test_mode`` holds
``rst_n`` and ``spi_cs_n`` away from the resets in ``shift``, ``rst_n`` has no
timed path there, and ``spi_cs_n`` is timed only to the ``spi_miso`` pad
enable.

Synthesis maps the scan flops with shift tied off, the floorplan joins
``scan_en`` and the test enables of the register clock gates to their pins,
and the chains and ``scan_out`` gates are added at placement. The sign-off
configuration therefore lists the scan ports under ``[[inserted]]``, with
``scan_en`` and ``test_mode`` held at 0, so that equivalence and the
gate-level bench compare the netlists with the RTL in ``func``.

Ports
-----

Port budgets count from the clock edge at the clock's pad (pin timing), as the
specification's limits require. The delays are therefore written against the
clock alone, without a reference pin. The launch or capture edge of an external
delay is the ideal edge at the clock port, while the registers see the
propagated clock, so the whole insertion delay of the clock tree is charged
against the budget.

The board is modelled by an ``sg13g2_buf_8`` driving each input, clocks
included, a 9.5 pF load on ``spi_miso`` and a 10 pF load on each other output,
as the specification's limits give them. The tri-state pad of ``spi_miso`` is
characterized to 10 pF of net load, in which OpenSTA counts the pad pin's own
0.24 to 0.25 pF, so the 9.5 pF board load puts it at 9.73 to 9.75 pF, inside
its tables. The drive cell sets the transition
at the pad's input, and with it the delay of ``sg13g2_IOPadIn``, whose falling
delay at the slow corner grows from 0.68 ns at a 0.12 ns transition to 2.39 ns
at 3.5 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``fe_i[1:0]``, ``fe_q[1:0]``
     - ``func``
     - ``fe_clk``
     - 0, 30 ns
     -
   * - ``spi_cs_n``, ``spi_mosi``
     - ``func``
     - ``spi_sck``
     - 0, 16 ns
     -
   * - ``spi_miso``
     - ``func``
     - ``spi_sck``
     -
     - 0, 20 ns
   * - ``pps``, ``irq_n``, ``fe_en``
     - ``func``
     - ``clk_core``
     -
     - 0, -4.65 ns
   * - all inputs but ``clk_core``
     - ``shift``
     - ``clk_core``
     - 0, 20 ns
     -
   * - all outputs
     - ``shift``
     - ``clk_core``
     -
     - 0, 20 ns

Each budget follows from the period, the external delay and the 0.22 ns setup
uncertainty. The pad delays are read from the slow Liberty views at the
board loads (``sg13g2_IOPadOut16mA`` about 4.3 ns at 10 pF and
``sg13g2_IOPadTriOut16mA`` at most 4.4 ns at its 9.75 pF, rising, before the
5% derate), so the margins below are estimates and
the sign-off timing is the measure.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Spent in
   * - ``clk_core`` to ``pps``, ``irq_n``, ``fe_en``
     - 7.35 + 4.65 - 0.22 = 11.78 ns
     - clock insertion (at most 3.5 ns), clock-to-output of the register, the
       route to the pad and the pad (4.5 ns derated), which leaves about
       3.8 ns for the register and route
   * - falling ``spi_sck`` to ``spi_miso``
     - 50 - 20 - 0.22 = 29.78 ns
     - ``spi_sck`` insertion, register and the tri-state pad (4.6 ns derated)
   * - ``spi_cs_n`` to ``spi_miso`` (pad enable)
     - 100 - 16 - 20 - 0.22 = 63.78 ns
     - input pad and tri-state pad enable
   * - ``spi_cs_n``, ``spi_mosi`` to the ``spi_sck`` registers
     - 100 - 16 - 0.22 = 83.78 ns, plus the capture clock's insertion delay
     - input pad and a few gates
   * - ``fe_i``, ``fe_q`` to the sample register
     - 61.09 - 30 - 0.22 = 30.87 ns, plus the capture clock's insertion delay
     - input pad and route
   * - ``scan_in`` to the first flop, last flop to ``scan_out`` in ``shift``
     - 50 - 20 - 0.22 = 29.78 ns each
     - input pad, or insertion, register, the ``scan_en`` gate and the pad
   * - ``spi_cs_n`` to ``spi_miso`` in ``shift``
     - 50 - 20 - 20 - 0.22 = 9.78 ns
     - input pad and tri-state pad enable, about 5.5 ns before routing

The output delay of -4.65 ns on ``pps``, ``irq_n`` and ``fe_en`` is 7.35 ns
less the 12 ns clock-to-out of the requirements. The minimum output delays are
0, so the outputs must not change before the clock edge at the pad. A minimum
of -4.65 ns would instead require the outputs to hold for 4.65 ns after the
edge, which the requirements do not ask for.

The SPI input delays are counted from the rising edge of ``spi_sck``. A mode 0
host changes ``spi_mosi`` after the falling edge, so on the board the setup
window is 34 ns (50 - 16) rather than 84 ns, which still exceeds these paths
many times over. The minimum input delays of 0 make each hold check charge the
capture clock's insertion delay (pad, multiplexer, gate and tree) against the
input's data path, so an input path shorter than that insertion delay fails
hold until the hold repair lengthens it.

``spi_cs_n`` also releases the asynchronous reset of the ``spi_sck`` frame
registers. Its release is timed as recovery and removal against ``spi_sck``
through the same 16 ns input delay, which leaves 84 ns to the next rising edge
and 34 ns to the falling edge of the ``spi_miso`` register, so it needs no
exception.

In ``func`` the scan ports have no delay. ``scan_in`` is held by case
analysis, and ``scan_out`` is the constant 0 of the ``scan_en`` gate, so
neither has a timed path.

The output pads' Liberty capacitance limits (2.1 to 2.6 pF at the slow corner)
lie below the board loads, although the pads' delay tables reach 15 pF
(10 pF for the tri-state pad). The outside pin ``pad`` of each output pad is
therefore listed under ``[[timing.macro_pin]]`` in the sign-off configuration,
which holds it to the range of its tables instead.

.. list-table::
   :header-rows: 1

   * - Output
     - Pad pin
   * - ``spi_miso``
     - ``u_pad_spi_miso/pad``
   * - ``irq_n``
     - ``u_pad_irq_n/pad``
   * - ``pps``
     - ``u_pad_pps/pad``
   * - ``fe_en``
     - ``u_pad_fe_en/pad``
   * - ``scan_out[3:0]``
     - ``u_pad_scan_out_0/pad`` to ``u_pad_scan_out_3/pad``

Crossings and the chip reset
----------------------------

All paths between two clocks in ``func``, and all paths from ``rst_n``, are
bounded by one core period (7.35 ns, the specification's limit on any
crossing) with ``set_max_delay -ignore_clock_latency``, and have their hold
checks removed with ``set_false_path -hold``. The bound keeps the bits of a crossing
within one core cycle of each other at the receiving register, which each
protocol below relies on. No clock group and no full false path is used,
because either would remove the bound as well. Each clock pair below carries
its functional crossings and also the scan hops between flops of the two
clocks, since the chains are stitched by location across domains.

.. list-table::
   :header-rows: 1

   * - From, to
     - Functional paths
     - Why the bound and the removed hold are safe
     - Covered by
   * - ``rst_n`` to ``clk_core`` and ``fe_clk``
     - ``rst_n`` through ``rst_n || test_mode`` into the first stages of
       ``u_core_reset_sync`` and ``u_fe_reset_sync``, its only loads
     - The reset is asserted and released through two stages without a
       reset of their own, whose second stage absorbs a first stage that
       goes metastable at either change. A hold check against an
       asynchronous input has no meaning.
     - sign-off crossing check (reset scheme), bench runs ``resets`` and
       ``sweep``, the unit testbench ``sram_reset``
   * - ``fe_clk`` to ``clk_core``
     - Gray block field ``block_gray[2:0]`` into ``u_pointer_sync``, and
       ``fe_reset_q`` into ``u_fe_reset_to_core``
     - The block field changes by one Gray step per block of 128 words
       (62.6 us), so with its three bits within 7.35 ns of each other the
       synchronizer reads the old or the new block. ``fe_reset_q`` is a level
       held for at least three ``fe_clk`` edges.
     - sign-off crossing check (synchroniser scheme), bench run ``restart``
   * - ``clk_core`` to ``fe_clk``
     - capture enable (the register that also drives ``fe_en``) into
       ``u_enable_sync``, and ``restart_fe_q`` into ``u_restart_to_fe``
     - Both are levels. ``restart_fe_q`` stays high until the core has seen
       ``fe_reset_q`` rise, and low until it has seen it fall, so no request
       is lost whatever the phase of the clocks.
     - sign-off crossing check (synchroniser scheme), ``tb_host`` (restart
       sequence with ``fe_clk`` stopped and running)
   * - ``spi_sck`` to ``clk_core``
     - ``held_toggle`` into ``u_toggle_sync``, and ``held_we``,
       ``held_addr`` and ``held_wdata`` into ``we_q``, ``addr_q`` and
       ``wdata_q``
     - The held word and the toggle change at the same ``spi_sck`` edge. The
       word is loaded two core cycles after the toggle reaches its first
       stage, so it has settled for at least one core period. It then stays
       unchanged for at least 8 SPI bits (800 ns), so the load has no hold
       hazard.
     - sign-off crossing check (synchroniser and qualified schemes),
       ``tb_host`` (bursts through the crossing), all bench runs
   * - ``clk_core`` to ``spi_sck``
     - ``read_word`` into ``shift_out``, and the synchronized core reset
       ``core_sync`` into the asynchronous resets of the held word, its
       toggle and ``frame_valid``
     - ``read_word`` is written at least 70 core cycles before the edge
       that loads it (the 108 of the dummy byte less the synchronizer and the
       access of up to 32 cycles), and changes again only after the next
       request, made at that edge, has passed the toggle synchronizer, at
       least two core cycles later. The core reset is released while
       ``spi_sck`` is stopped, or at any phase of ``spi_sck`` when a frame
       was under way at the chip reset. No register that it releases
       changes at such an edge, because ``frame_valid`` is then 0 and
       rises only at a frame's first edge, where either value is safe,
       and the held word changes only while ``frame_valid`` is 1.
     - sign-off crossing check (two entries of the other scheme), the bench
       reads, bench runs ``resets`` and ``restart`` (a frame first after each
       reset)
   * - ``spi_sck`` and ``fe_clk``
     - none, only scan hops
     - No signal of the SPI slave reaches the ``fe_clk`` domain or comes from
       it. See Scan hops below.
     - sign-off crossing check, passed on run r1 with no entry between the
       two

The ring SRAMs are written through port A on the gated ``fe_clk`` and read
through port B on ``clk_core``. Their Liberty has no arc from one port to the
other, so no constraint applies there. A lane reads a block only after
``BLOCK_COUNT`` shows it complete, the write pointer advances in the cycle in
which the SRAM takes the word, and ``STATUS.overrun`` marks a block that may
be overwritten while a lane still reads it.

The resets made inside the chip need no exception. ``rst_core_n``,
``rst_track_n`` and ``rst_cap_n`` come from ``clk_core`` registers and are
timed as recovery and removal on ``clk_core``, and the ``fe_clk`` resets come
from ``fe_clk`` registers and are timed on ``fe_clk``. The chip reset asserts
through the same registers and nets, so the recovery checks bound its arrival
at each flop as well. The timer does not follow a flop's reset-to-output arc
(OpenSTA's default), so the change that the assertion makes at an SRAM pin is
bounded only through that arrival.

Scan hops
~~~~~~~~~

The scan chains are ordered along the die, so a chain passes from flops of one
clock to flops of another wherever they lie side by side. A chain does not end
on the first stage of a synchronizer, which the sign-off crossing check would
fail. The Liberty of
``sg13g2_sdfrbp`` puts no condition on the setup and hold checks of ``SCD``,
so the timer times each hop in ``func`` as well, although ``scan_en`` at 0
makes the flops take ``D`` and ignore ``SCD``. A hop carries no functional
data in ``func``, and in ``shift`` the same hop joins two ``clk_core`` flops
and is timed there for setup at 50 ns and for hold.

Hops between ``clk_core`` and the other two clocks fall under the crossings
above. Between ``spi_sck`` and ``fe_clk`` there is no functional path, and
with no relation between them the timer takes the nearest edges of the 100 ns
and 61.09 ns periods as a synchronous path (-0.773 ns on one such hop at
placement of the chosen floorplan). The stitching therefore traces each flop's
clock in ``func`` back to its port and never joins a ``fe_clk`` flop to a
``spi_sck`` flop: each of the two domains goes into the chains as one run
between ``clk_core`` flops, and the stitching stops with an error if a chain
would join them. No exception is needed between the two clocks. Hops inside one
clock are timed as ordinary paths in both modes.

Because the chain order follows placement, a hop mostly joins neighbouring
flops and needs only a small part of the bound, which the sign-off timing of
``func`` checks on each hop. The sign-off timing of ``shift`` covers the setup
and hold of all hops, and the scan shift simulation of the routed netlist
checks that each chain shifts through.

What is not used
----------------

Neither file has a multicycle path, a false path inside one clock, a full false
path, a clock group, a generated clock or a disabled timing arc. No
combinational loop needs an arc cut, which the sign-off check of constrained
timing reports, and which passed on run r1. The setup and hold checks of all
paths inside one clock are kept in both modes.
