Integration notes
=================

Barbizon-VTL is delivered as one complete chip, ``barbizon_chip``, on a
2,540.16 um square die in IHP SG13G2. The core runs from a 1.2 V supply and
the 48 pads of the ring from a 3.3 V I/O supply. The die carries its own seal
ring and fill, and the board or package sees only the bond pads. The views
below are written from the final database of the flow. They hold the state of
that database, so a miss that is still open (the README's table of targets)
is present in the views too.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` (make variable
``HANDOFF``). It runs after ``make signoff``, because two of the views are
reports of the sign-off run, and it reruns no stage of the flow.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Written by
     - Corner
     - Mode
   * - layout with seal ring and fill
     - ``barbizon_chip.gds``
     - ``flow/gds.py`` in KLayout (``make gds``), copied
     - all
     - all
   * - abstract
     - ``barbizon_chip.lef``
     - ``write_abstract_lef`` in OpenROAD
     - all
     - all
   * - scan-inserted netlist
     - ``barbizon_chip.v``
     - ``write_verilog`` in OpenROAD
     - all
     - all
   * - scan-inserted netlist with supplies
     - ``barbizon_chip.pg.v``
     - ``write_verilog -include_pwr_gnd`` in OpenROAD
     - all
     - all
   * - scan chain order
     - ``scan_chains.txt``
     - ``flow/handoff.tcl``, traced in the final database
     - all
     - ``shift``
   * - parasitics
     - ``spef/slow.spef``, ``spef/typ.spef``, ``spef/fast.spef``
     - ``scripts/extract.tcl`` (OpenRCX)
     - each
     - all
   * - timing models
     - ``barbizon_chip_slow_1p08V_125C.lib``,
       ``barbizon_chip_typ_1p20V_25C.lib``,
       ``barbizon_chip_fast_1p32V_m40C.lib``
     - ``write_timing_model`` in OpenROAD, one session a corner
     - each
     - ``func``
   * - constraints
     - ``barbizon_chip_func.sdc``, ``barbizon_chip_shift.sdc``
     - ``flow/sdc/func.sdc`` and ``flow/sdc/shift.sdc`` with propagated clocks
     - all
     - each
   * - power at full load, six channels and idle
     - ``power_workload.rpt``, ``power_six.rpt``, ``power_idle.rpt``
     - ``scripts/power_windows.py`` in ``make signoff``
     - typical
     - ``func``
   * - static IR drop
     - ``ir_VDD.rpt``, ``ir_VSS.rpt``
     - the sign-off command's ``ir`` check in ``make signoff``
     - typical
     - ``func``

The views depend on a digest of ``6_final.odb`` and ``6_final.gds``
(``stamps/handoff`` in the flow build) rather than on the stamps of the flow,
so a database copied in from another build is handed off without a rebuild.
Without a final database the target stops at the digest with a missing input.
The power and IR reports are copied from ``build/power/final`` and
``build/signoff/full/ir`` (make variables ``HANDOFF_POWER`` and
``HANDOFF_IR``), and the copy fails when a report is missing or older than
the final database. The target ends by listing every view with its size, and
it fails when one is missing or empty.

Limits of the views
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Limit
   * - GDS
     - The fill is the project's own, drawn by ``flow/gds.py``. The DRC result
       is that of the sign-off run, and its open items stand in
       ``signoff/pending``.
   * - abstract
     - Outline and pins only. Every layer from Metal1 to TopMetal2 is one
       obstruction over the ring and core (70 um to 2,470 um on both axes),
       since nothing is routed over a chip. Each pin is its 70 um bond pad on
       TopMetal2, inside that obstruction.
   * - netlist
     - Filler cells, pad fillers, pad corners and bond pads (LEF classes
       ``CORE SPACER``, ``PAD SPACER`` and ``COVER``) are left out, because
       they hold no logic and the bond pad has no Verilog model. The netlist
       elaborates against the kit's cell, pad and SRAM models. Clock tree
       instances and nets have their brackets replaced by ``_``, and an
       instance that shared its name with a net carries the suffix ``_cell``.
   * - netlist with supplies
     - Every instance is kept, with its supply pins, for LVS.
   * - parasitics
     - The extraction rules hold one process corner. The slow and fast files
       are the nominal extraction with resistance and capacitance scaled by
       1.11 and 0.89. The sign-off command extracts its own parasitics.
   * - timing models
     - ``func`` only, with ``test_mode``, ``scan_en`` and ``scan_in`` tied low,
       so the scan ports have no arcs. Only paths that start or end at a port
       are modelled, so a miss between registers inside the chip does not show.
       Each model comes from a session with only its corner loaded and that
       corner's parasitics. The SDC that it is written from leaves out
       ``set_driving_cell``, so an arc counts from the port itself. The arcs
       leave out the mode file's 5% on-chip variation derates (``pps`` at 9 pF
       and the typical corner reads 5.512 ns in the model and 5.787 ns in the
       database's own timing), so the timing that uses a model must apply its
       own derates. Output tables span 1 pF to 15 pF, and to 10 pF at
       ``spi_miso`` (board load at most 9.5 pF), as the pads' own tables do. The fast model takes the kit's
       fast SRAM view, which is characterized at -55 C. ``rst_n`` appears as a
       setup arc against ``clk_core`` and ``fe_clk``, from its bound of one
       core period. The supply ports appear as plain input pins without supply
       groups. The models give timing only and say nothing of the pads'
       electrical behaviour on the board.
   * - constraints
     - The mode files as they are, including the board model, with
       ``set_propagated_clock [all_clocks]`` added, as the routed database is
       timed.
   * - power
     - Typical corner, from the activity of a gate-level simulation of the
       routed netlist over one 40,000-cycle window each. The targets are
       judged on the standard-cell groups (sequential, combinational and
       clock), whose ratios ``scripts/power_windows.py`` prints.
   * - static IR drop
     - Full-load power at the typical corner, with ideal supplies at the six
       points where each core rail's pads join the core ring. The pads' own
       current is left out and IOVDD and IOVSS are not analysed. At this power
       the limit is 1.6% per rail.

Pads
----

The ring has 12 pads on each edge, each centred in an equal slot. The clock
pad at the west end of the south edge is fixed by the footprint of the part
that this chip replaces. Bond pads (``bondpad_70x70``, TopMetal2) are centred
105 um inside the die edge. The table gives the centre of each bond pad along
its edge, in um from the southwest corner of the die, so it is the x
coordinate on the south and north edges and the y coordinate on the east and
west edges.

.. list-table::
   :header-rows: 1

   * - Centre (um)
     - South
     - East
     - North
     - West
   * - 399
     - ``clk_core``
     - ``scan_in[3]``
     - VDD
     - ``spi_sck``
   * - 558
     - VDD
     - ``scan_out[3]``
     - VSS
     - ``spi_cs_n``
   * - 716
     - VSS
     - IOVDD
     - ``scan_in[1]``
     - ``spi_mosi``
   * - 874
     - ``rst_n``
     - IOVSS
     - ``scan_out[1]``
     - ``spi_miso``
   * - 1,033
     - ``test_mode``
     - ``fe_en``
     - IOVDD
     - IOVDD
   * - 1,191
     - ``scan_en``
     - IOVDD
     - VDD
     - IOVSS
   * - 1,349
     - IOVDD
     - IOVSS
     - VSS
     - ``irq_n``
   * - 1,508
     - VDD
     - ``fe_clk``
     - IOVSS
     - ``pps``
   * - 1,666
     - VSS
     - ``fe_i[0]``
     - ``scan_in[2]``
     - IOVDD
   * - 1,824
     - IOVSS
     - ``fe_i[1]``
     - ``scan_out[2]``
     - IOVSS
   * - 1,983
     - VDD
     - ``fe_q[0]``
     - VDD
     - ``scan_in[0]``
   * - 2,141
     - VSS
     - ``fe_q[1]``
     - VSS
     - ``scan_out[0]``

The order comes from ``flow/pads.tcl``, and the centres are those of the
abstract. Inputs use ``sg13g2_IOPadIn``, ``spi_miso`` uses
``sg13g2_IOPadTriOut16mA`` and every other output ``sg13g2_IOPadOut16mA``.

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Pad cell
     - Pads
     - Slow, typical, fast
   * - VDD
     - ``sg13g2_IOPadVdd``
     - three on the south edge, three on the north edge
     - 1.08, 1.20, 1.32 V
   * - VSS
     - ``sg13g2_IOPadVss``
     - three on the south edge, three on the north edge
     - 0 V
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - one on the south and north edges, two on the east and west edges
     - 3.0, 3.3, 3.6 V
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - as IOVDD
     - 0 V

Core current enters only at the north and south edges, and the static IR
result assumes that all six VDD and all six VSS pads are bonded. The I/O
supplies are joined around the ring by abutment. No order between VDD and
IOVDD at power-up is analysed in this project.

Board timing
------------

The board loads below are requirements on the module that carries the chip:
the timing of every mode holds only for a board that stays within them. The
timing assumes an ``sg13g2_buf_8`` driving each input, clocks included.

.. list-table::
   :header-rows: 1

   * - Port
     - Pad
     - Board load, at most
     - Assumed drive
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 9.5 pF
     - (output)
   * - ``irq_n``, ``pps``, ``fe_en``, ``scan_out[3:0]``
     - ``sg13g2_IOPadOut16mA``
     - 10 pF
     - (output)
   * - every input, ``clk_core``, ``fe_clk`` and ``spi_sck`` included
     - ``sg13g2_IOPadIn``
     - (input)
     - ``sg13g2_buf_8``

The MISO line is held to 9.5 pF because the kit characterizes its tri-state
pads only up to 10 pF of net load, and the pad pin's own 0.24 to 0.25 pF
counts in that load; with 9.5 pF on the board the pad is timed at 9.73 to
9.75 pF (``scripts/pad_loads.py``, which reports each output pad at the load
that the mode files give it). The push-pull output pads' tables end at 15 pF.
The output pads are held to the range of their delay tables rather than to
their Liberty capacitance limit of 2.1 to 2.6 pF, so a board load beyond the
figures above is outside every view.

The port delays are those of the mode files and are listed in Timing
constraints, section Ports. They count from the clock edge at its pad, so the
whole clock insertion delay inside the chip is charged to the budget.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Must run
   * - ``clk_core``
     - board oscillator
     - 136 MHz in ``func``, at most 20 MHz in ``shift``
     - always, also during reset
   * - ``fe_clk``
     - front end
     - 16.368 MHz
     - during a chip reset, a capture restart and capture
   * - ``spi_sck``
     - host
     - at most 10 MHz
     - only inside a frame, low outside it (mode 0)

The three clocks are asynchronous to each other. After power-up the board
applies the chip reset as follows:

1. With ``clk_core`` and ``fe_clk`` running, ``rst_n`` is held low for at
   least 200 ns. ``spi_cs_n`` stays high.
2. ``rst_n`` rises at any time. Its assertion and its release pass two-stage
   synchronizers in ``clk_core`` and ``fe_clk``, so the reset of each domain
   changes only just after an edge of its clock.
3. The host waits at least 500 ns after ``rst_n`` rises before it lowers
   ``spi_cs_n`` for the first frame.

``rst_n`` can be asserted at any time, with both clocks running. A frame that
is under way is then lost, and the chip ignores the rest of it up to the rise
of ``spi_cs_n``. An SRAM write under way is completed, so the SRAMs keep their
contents. Capture restart and tracking reset are register commands. Their
effects and lengths are given in Barbizon-VTL interface, section Resets.

Programming over SPI
--------------------

The host is an SPI master in mode 0, most significant bit first, with at
least 200 ns between frames. A write frame is the command ``0x00``, a 16-bit
word address and 32-bit data words. A read frame is the command ``0x80``, the
address, a dummy byte and the data words. The address increments after each
word. Barbizon-VTL interface, sections SPI frame, Address map and Registers,
is the reference for every field. A typical start after reset is:

1. Read ``ID`` (address ``0x00``), which gives ``0xB1200000`` plus the number
   of lanes (``0xB1200004``).
2. Write ``TIME_PERIOD``, ``TIME_RATE`` and ``PPS_WIDTH`` where the reset
   values do not suit the board's oscillator, and ``SPOOF_K`` and
   ``SPOOF_H`` for the spoofing test.
3. Write the filter parameters that differ from their defaults into the
   filter SRAM window (Navigation filter, section Parameters).
4. Set ``CTRL.capture_en``. ``fe_en`` rises, and the front end starts its
   sample stream.
5. Start each channel as given in Barbizon-VTL interface, section Channels
   (context words, line-of-sight data, then ``CH_EN``).
6. Set ``IRQ_EN`` for the events that the host serves. ``irq_n`` is low
   while any enabled ``STATUS`` bit is set, and the host clears a bit by
   writing 1 to it.

Capture is stopped and started again only with ``CTRL.capture_restart``,
which also disables every channel.

Channel ``c`` is served by lane ``c / 6``, and a lane whose channels are all
disabled stops its clock. For low power, enable channels in lane order, so
that they share as few lanes as possible: six channels tracking on channels 0
to 5 (one lane) meet the specification's 40% of full-load power, while six
channels spread one or two to a lane over all four lanes do not. The figures
and the run that measured them are in the README, section Targets.

Scan
----

Every flop of the chip is a scan flop on one of four chains, which are
balanced to within one flop. In ``shift`` the test clock multiplexers put the
``fe_clk`` and ``spi_sck`` flops on ``clk_core``, every clock gate is open and
every reset is held inactive.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` pad
     - ``scan_out`` pad
     - Flops at run r1
   * - 0
     - west
     - west
     - 1,938
   * - 1
     - north
     - north
     - 1,938
   * - 2
     - north
     - north
     - 1,937
   * - 3
     - east
     - east
     - 1,938

``make handoff`` prints each chain's length, first and last flop, and
``scan_chains.txt`` lists every flop as its chain number and instance name,
from the ``scan_in`` end. The chains are stitched at placement by
``flow/scan_stitch.tcl`` and traced again in the final database, through the
buffers and delay cells that hold repair adds. The procedure is:

1. Hold ``clk_core``, ``fe_clk`` and ``spi_sck`` low. The test clock
   multiplexers are plain multiplexer cells, so a clock that runs while
   ``test_mode`` changes can give a short pulse.
2. Hold ``rst_n`` and ``spi_cs_n`` high and the other functional inputs low.
3. Set ``test_mode`` to 1, then ``scan_en`` to 1.
4. Clock ``clk_core`` at up to 20 MHz. Each rising edge moves every chain by
   one flop. ``scan_in`` may change from the rising edge up to 20 ns after it,
   and ``scan_out`` is valid from 30 ns after the rising edge that shifted it
   until the next rising edge.
5. To leave, stop ``clk_core`` low, set ``scan_en`` to 0, which holds every
   ``scan_out`` low, and then ``test_mode`` to 0.
6. Apply a chip reset before functional use, since every flop holds shifted
   data. SRAM contents can be overwritten during shift, because the SRAM
   clocks run and their selects follow the shifted data.

A bit presented at ``scan_in[k]`` before rising edge ``n`` appears at
``scan_out[k]`` after edge ``n + L - 1``, where ``L`` is the length of chain
``k``. ``scripts/scan_shift.py`` checks this on the routed netlist in
Icarus. Only shift is a timed mode. A capture cycle (``scan_en`` low with
``test_mode`` high) is not timed, and the hand-off holds no test patterns.

Units inside the core
---------------------

The rest of this document gives the module boundaries inside
``barbizon_core``, for work on the netlist below the pads. All core-side
signals are on ``clk_core`` unless marked. Valid and ready handshakes transfer
in a cycle where both are high. Resets are active low and come from
``bz_clock_control``. Each asserts and releases just after an edge of its
clock, except ``rst_spi_n``, which ``spi_cs_n`` asserts and releases.
``NCH = 6 * LANES`` and ``NHIST = (NCH + 7) / 8``.

Instances
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_core``
     - ``barbizon_core``, inside ``barbizon_chip``
   * - ``u_pad_<port>``, ``u_pad_<port>_<bit>`` (``u_pad_fe_i_0``)
     - signal pads of ``barbizon_chip``
   * - ``u_pad_vdd_n0`` to ``n2``, ``s0`` to ``s2``, and likewise ``u_pad_vss_*``
     - core supply pads
   * - ``u_pad_iovdd_*``, ``u_pad_iovss_*`` (``e0``, ``e1``, ``n0``, ``s0``, ``w0``, ``w1``)
     - I/O supply pads
   * - ``u_core.u_clock_control``
     - ``bz_clock_control``
   * - ``u_core.u_capture``
     - ``bz_capture``
   * - ``u_core.u_ring0``, ``u_core.u_ring1``
     - ``bz_sram_ring``
   * - ``u_core.u_arbiter``, ``u_core.u_arbiter.u_context``
     - ``bz_arbiter`` and the context ``bz_sram_context`` that it owns
   * - ``u_core.gen_lane[l].u_lane``
     - ``bz_lane``
   * - ``u_core.u_disc``
     - ``bz_disc``
   * - ``u_core.gen_hist[h].u_hist``
     - ``bz_sram_history``
   * - ``u_core.u_nav``, ``u_core.u_nav.u_sram``
     - ``bz_nav`` and the ``bz_sram_filter`` that it owns
   * - ``u_core.u_spoof``
     - ``bz_spoof``
   * - ``u_core.u_monitor_ram``
     - ``bz_sram_monitor``
   * - ``u_core.u_spi``
     - ``bz_spi``
   * - ``u_core.u_regs``
     - ``bz_regs``
   * - ``u_core.u_time``
     - ``bz_time``

Every SRAM wrapper holds its macro as ``u_macro``, ``bz_clock_gate`` holds
``u_gate`` (``sg13g2_slgcp_1``) and ``bz_clock_mux`` holds ``u_mux``
(``sg13g2_mux2_2``). Inside ``bz_clock_control`` the gates are
``gen_lane_gate[l].u_gate``, ``u_disc_gate``, ``u_nav_gate``,
``u_spoof_gate``, ``u_arb_gate``, ``gen_ring_gate[s].u_gate``, ``u_ctx_gate``,
``gen_hist_gate[h].u_gate``, ``u_filt_gate``, ``u_mon_gate`` and
``u_fe_gate``, and the test clock multiplexers ``u_fe_mux`` and ``u_spi_mux``.

Clock and reset distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bz_clock_control`` owns every root clock gate, clock multiplexer and reset
synchronizer. It outputs:

.. list-table::
   :header-rows: 1

   * - Signal
     - Use
   * - ``clk_aon``
     - ungated core clock for the SPI core side, registers, time counter, and
       every unit's clock request logic
   * - ``clk_lane[LANES]``
     - gated by ``lane_clk_req[l]``
   * - ``clk_disc``, ``clk_nav``, ``clk_spoof``, ``clk_arb``
     - gated by the unit's ``clk_req``
   * - ``clk_ring_rd[2]``, ``clk_ctx``, ``clk_hist[NHIST]``, ``clk_filt``, ``clk_mon``
     - SRAM clocks, gated by the owner's ``*_clk_req``
   * - ``clk_fe``
     - ``fe_clk``, or ``clk_core`` in ``test_mode``
   * - ``clk_fe_gated``
     - ``clk_fe`` gated by ``fe_capture_en_sync`` or the ``fe_clk`` domain's reset
   * - ``clk_spi``
     - ``spi_sck``, or ``clk_core`` in ``test_mode``
   * - ``clk_spi_fall``
     - inverted ``spi_sck``, or ``clk_core`` in ``test_mode``
   * - ``rst_core_n``
     - chip reset for the always-on core logic
   * - ``rst_track_n``
     - chip reset or tracking reset: lanes, arbiter, disc, nav, spoof
   * - ``rst_cap_n``
     - chip reset or capture restart, core side of capture (released after the fe side)
   * - ``rst_fe_n``
     - on ``clk_fe``: chip reset or capture restart, synchronized
   * - ``rst_spi_n``
     - asynchronous: low while ``spi_cs_n`` is high
   * - ``track_in_reset``
     - high while ``rst_track_n`` is asserted, to ``bz_regs``
   * - ``sample_break_set``
     - one-cycle pulse when a capture restart starts

Every ``*_clk_req`` is a registered output of its unit on ``clk_aon`` and is
sampled by the gate's latch. A request must stay high in the cycle after the
last edge that its unit needs. The lane, discriminator, filter, spoof monitor
and arbiter clocks also run while ``rst_track_n`` is asserted, so every flop of
those units sees a clock edge in reset. The SRAM clocks follow their requests
only. All gates are ``bz_clock_gate`` with ``test_en`` tied to ``test_mode``.

A capture restart first asserts the ``fe_clk`` domain's reset through a
synchronizer, waits until the core has seen it asserted and then released, and
then holds the core side for 16 more cycles. It needs ``fe_clk`` edges to
finish and holds ``rst_track_n`` until then.

Unit ports
~~~~~~~~~~

A grant is combinational in the cycle of the request that it answers. Pulses
(``*_set``, ``update_done``, ``enable_rise``, ``disable_fall``) are one cycle
long.

``bz_capture``
  Front-end side ``clk_fe``, ``clk_fe_gated``, ``rst_fe_n``, ``fe_i[1:0]``,
  ``fe_q[1:0]``, ``capture_en`` (from ``bz_regs``, synchronized inside on
  ``clk_fe``), ``capture_en_sync`` (out, to the ``clk_fe_gated`` gate), ring
  port A ``ring_wr_en[1:0]``, ``ring_wr_addr[7:0]``, ``ring_wr_data[31:0]``
  (registered on ``clk_fe_gated``). Core side ``clk_aon``, ``rst_cap_n``,
  ``block_count[23:0]``, ``block_tick`` (high in the first cycle of each new
  count). Only the 3-bit block field of the write pointer crosses, in Gray
  code.

``bz_sram_ring`` (two)
  ``write_clk``, ``write_en``, ``write_addr[7:0]``, ``write_data[31:0]``
  (port A, on ``clk_fe_gated``), ``read_clk``, ``read_en``,
  ``read_addr[7:0]``, ``read_data[31:0]`` (port B). SRAM ``s`` uses
  ``clk_ring_rd[s]``, ``ring_rd_en[s]``, ``ring_rd_addr[8s+7:8s]`` and
  ``ring_rd_data[32s+31:32s]``.

``bz_sram_context``, ``bz_sram_history``, ``bz_sram_filter``, ``bz_sram_monitor``
  ``clk``, ``men``, ``wen``, ``ren``, ``addr[7:0]``, ``din``, ``bm``,
  ``dout`` (64, 64, 48 and 32 bits wide).

``bz_arbiter``
  ``clk`` (``clk_arb``), ``clk_aon``, ``clk_ctx``, ``rst_n``. Ring reads per
  lane ``ring_req``, ``ring_addr[8:0]`` (word, bit 0 selects the SRAM),
  ``ring_gnt``, ``ring_rvalid``, ``ring_rdata[31:0]`` (two cycles after the
  grant), with lane ports packed into ``[LANES]``, ``[9*LANES]`` and
  ``[32*LANES]`` buses. Ring SRAM port B ``ring_rd_en[1:0]``,
  ``ring_rd_addr[15:0]``, ``ring_rd_data[63:0]``. Context port per lane
  ``ctx_req``, ``ctx_we``, ``ctx_addr[7:0]``, ``ctx_wdata[63:0]``,
  ``ctx_gnt``. Filter ``nav_ctx_req``, ``nav_ctx_addr[7:0]``,
  ``nav_ctx_wdata[63:0]``, ``nav_ctx_gnt`` (writes only). Host
  ``host_ctx_req``, ``host_ctx_we``, ``host_ctx_addr[7:0]``,
  ``host_ctx_wdata[63:0]``, ``host_ctx_gnt``. Shared ``ctx_rvalid``,
  ``ctx_rid[2:0]`` (lane number, 7 for the host), ``ctx_rdata[63:0]``, two
  cycles after a read grant. Clock requests ``clk_req``,
  ``ring_clk_req[1:0]``, ``ctx_clk_req``. It owns the context SRAM. Each ring
  SRAM has its own round robin, so two lanes read in one cycle when they
  address different SRAMs. Context priority is the host, then the lanes in
  round robin, then the filter. A grant is given only once the SRAM clock
  request, registered from the request, is high.

``bz_lane #(LANE)``
  ``clk`` (``clk_lane[l]``), ``clk_aon``, ``rst_n``, ``ch_en[5:0]``,
  ``block_count[23:0]``, ring port ``ring_req``, ``ring_addr[8:0]``,
  ``ring_gnt``, ``ring_rvalid``, ``ring_rdata[31:0]``, context port
  ``ctx_req``, ``ctx_we``, ``ctx_addr[7:0]``, ``ctx_wdata[63:0]``,
  ``ctx_gnt`` with the shared ``ctx_rvalid``, ``ctx_rid[2:0]`` and
  ``ctx_rdata[63:0]`` (the lane takes the words whose ``ctx_rid`` is its
  number). ``rate_write`` and ``rate_write_addr[7:0]``, the filter's
  ``nav_ctx_gnt`` and ``nav_ctx_addr``, which mark a channel's rate set as
  written by the filter. Dump port ``dump_valid``, ``dump_ready``, ``dump_channel[4:0]``,
  ``dump_epoch[15:0]``, ``dump_time[33:0]``, ``dump_sums[119:0]``
  (``{LQ, LI, PQ, PI, EQ, EI}`` from the top, 20 bits each).
  ``passed_block[23:0]`` and ``passed_valid``, ``busy[5:0]`` (channels in the
  block set, and the channel in the dump register), ``late_set[5:0]``,
  ``overrun_set``, ``rate_late_set``, ``clk_req``.

``bz_disc``
  ``clk`` (``clk_disc``), ``clk_aon``, ``rst_n``. Dump ports of every lane
  (``dump_valid[LANES]``, ``dump_ready[LANES]`` and the fields as packed
  ``[LANES]`` arrays), ``ch_en[NCH-1:0]``, ``enable_rise[NCH-1:0]``. History
  SRAM pins ``hist_men[NHIST]``, ``hist_wen``, ``hist_ren``,
  ``hist_addr[7:0]``, ``hist_din[63:0]``, ``hist_bm[63:0]``,
  ``hist_dout[NHIST][63:0]``, ``hist_clk_req[NHIST]``. Measurement port
  ``meas_valid``, ``meas_ready``, ``meas_channel[4:0]``, ``meas_time[33:0]``
  (sample time of the epoch end, as in the dump), ``meas_code[15:0]``,
  ``meas_carrier[15:0]``, ``meas_power[23:0]``. Host read port
  ``host_hist_req``, ``host_hist_addr[9:0]``, ``host_hist_gnt``,
  ``host_hist_rvalid``, ``host_hist_rdata[63:0]``. ``hist_count[NCH][5:0]``
  (written words per channel, read by no register), ``busy[NCH-1:0]``,
  ``clk_req``. In the core, ``meas_idle = !clk_req`` of this unit.

``bz_nav``
  ``clk`` (``clk_nav``), ``clk_aon``, ``clk_filt``, ``rst_n``. Measurement
  port as above with ``meas_idle``. ``passed_block[24*LANES-1:0]`` (flat, lane
  ``l`` in bits ``24l + 23`` to ``24l``), ``passed_valid[LANES]``, ``ch_en``,
  ``drop``, ``disable_fall[NCH-1:0]``, ``cycle_count[15:0]`` (from
  ``bz_time``). Context write port ``nav_ctx_*``. Spoof port ``mon_valid``,
  ``mon_channel[4:0]``, ``mon_kind``, ``mon_innovation[23:0]``,
  ``mon_recip[23:0]``, ``mon_done``, ``mon_reject``. Host port to the filter
  SRAM ``host_filt_req``, ``host_filt_we``, ``host_filt_addr[7:0]``,
  ``host_filt_wdata[47:0]``, ``host_filt_gnt``, ``host_filt_rvalid``,
  ``host_filt_rdata[47:0]``, ``host_filt_err`` (with the grant of a refused
  write). ``los_swap_req``, ``los_swap_done``, ``los_bank``, ``update_done``,
  ``update_count[15:0]``, ``update_window[15:0]``, ``latency_max[15:0]``,
  ``latency_last[15:0]``, ``slot_overrun_set``, ``busy`` (scalar: an update
  runs or a context write is pending), ``clk_req``, ``filt_clk_req``. It owns
  the filter SRAM. The core keeps a channel busy after its disable while
  ``busy`` is high.

``bz_spoof``
  ``clk`` (``clk_spoof``), ``clk_aon``, ``rst_n``, spoof port from the filter,
  ``spoof_k[15:0]``, ``spoof_h[15:0]``, ``ch_en[NCH-1:0]``,
  ``enable_rise[NCH-1:0]``, ``update_done``, monitor SRAM pins ``sram_men``,
  ``sram_wen``, ``sram_ren``, ``sram_addr[7:0]``, ``sram_din[31:0]``,
  ``sram_bm[31:0]``, ``sram_dout[31:0]``, ``sram_clk_req``, host read port
  ``host_mon_req``, ``host_mon_addr[7:0]``, ``host_mon_gnt``,
  ``host_mon_rvalid``, ``host_mon_rdata[31:0]``, ``drop[NCH-1:0]``,
  ``spoof_set``, ``clk_req``. It answers a request with ``mon_done`` 5 cycles
  after it takes it, 7 when its clock has to start first.

``bz_spi``
  ``clk_spi``, ``clk_spi_fall`` (inverted ``spi_sck`` in func, ``clk_core``
  in test mode), ``rst_spi_n``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso`` (one
  flop on ``clk_spi_fall``), ``spi_miso_en``; core side ``clk_aon``,
  ``rst_core_n``, ``host_req``, ``host_we``, ``host_addr[15:0]``,
  ``host_wdata[31:0]``, ``host_ack``, ``host_rdata[31:0]``. ``host_req`` is
  held until ``host_ack`` with its address, direction and data, and a
  transfer that arrives while it is pending is dropped.

``bz_regs``
  ``clk_aon``, ``rst_core_n``, host port from ``bz_spi``, ``capture_en``,
  ``fe_en`` (registered), ``capture_restart``, ``track_reset``,
  ``track_in_reset``, ``ch_en``, ``enable_rise``, ``disable_fall``,
  ``ch_busy``, ``drop``, ``late_set``, ``los_swap_req``, ``los_swap_done``,
  ``los_bank``, ``spoof_k``, ``spoof_h``, the ``STATUS`` set inputs
  (``overrun_set``, ``sample_break_set``, ``spoof_set``, ``update_done``,
  ``pps_set``, ``slot_overrun_set``, ``rate_late_set``), ``irq_n``
  (registered), ``block_count``, the filter counters, the time counter's
  register port (``time_write``, ``time_addr[2:0]``, ``time_wdata[31:0]``)
  and its read values, and the SRAM window ports ``host_ctx_*``,
  ``host_hist_*``, ``host_filt_*`` and ``host_mon_*``. In the core,
  ``ch_busy = ch_en | lane busy | disc busy | filter hold``, where the filter
  hold keeps a channel that was enabled at any time during a filter update
  until ``bz_nav``'s ``busy`` falls. The context read data reaches
  ``bz_regs`` as ``ctx_rdata`` qualified by ``ctx_rid = 7``.

``bz_time``
  ``clk_aon``, ``rst_core_n``, ``reg_write``, ``reg_addr[2:0]``,
  ``reg_wdata[31:0]``, ``block_tick``, ``block_count[23:0]``,
  ``time_count``, ``time_seconds``, ``time_period``, ``time_rate``,
  ``pps_width``, ``time_latch`` (32 bits each), ``time_latch_block[23:0]``,
  ``pps`` (registered), ``pps_set``, ``cycle_count[15:0]`` (free-running, to
  ``bz_nav``).

``bz_clock_control``
  ``clk_core``, ``fe_clk``, ``spi_sck``, ``rst_n``, ``test_mode``,
  ``spi_cs_n``, ``capture_restart``, ``track_reset``,
  ``fe_capture_en_sync``, the clock requests ``lane_clk_req[LANES]``,
  ``disc_clk_req``, ``nav_clk_req``, ``spoof_clk_req``, ``arb_clk_req``,
  ``ring_clk_req[1:0]``, ``ctx_clk_req``, ``hist_clk_req[NHIST]``,
  ``filt_clk_req``, ``mon_clk_req``, and the outputs listed above.

``bz_clock_gate``, ``bz_clock_mux``, ``bz_sync``, ``bz_reset_sync``
  ``clk``, ``enable``, ``test_en``, ``gclk``; ``clk0``, ``clk1``,
  ``select``, ``clk_out``; ``clk``, ``rst_n``, ``d``, ``q`` with parameters
  ``WIDTH`` and ``RESET_VALUE``; ``clk``, ``d``, ``q`` (two stages without a
  reset, for the chip reset).
