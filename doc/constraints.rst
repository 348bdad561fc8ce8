Timing constraints
==================

The chip is timed in two modes, each with its own SDC file. ``func``
(``flow/sdc/func.sdc``) covers normal operation with three asynchronous clocks.
``shift`` (``flow/sdc/shift.sdc``) covers scan shift, in which every flop runs
on ``clk_core``. Both files name only ports and clocks, so they apply unchanged
to the synthesized, scan-inserted and routed netlists, which are flat.

Clocks
------

Every clock is defined on its input port, ahead of the pad, so the pad's delay
is part of the clock's insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk_core``
     - 7.35 ns
     - 50 ns
   * - ``fe_clk``
     - 61.09 ns
     - not defined, its flops run on ``clk_core``
   * - ``spi_sck``
     - 100 ns
     - not defined, its flops run on ``clk_core``

Every clock has a setup uncertainty of 0.22 ns and a hold uncertainty of
0.05 ns. On-chip variation is modelled by derates of 0.95 (early) and 1.05
(late) on cell and net delays. Every SRAM and pad has slow and fast Liberty
views, so no instance takes the 10% derate for a typical-only view.

Operating modes are set by case analysis on the mode pins. In ``func``,
``test_mode`` and ``scan_en`` are 0, so the test clock multiplexers pass
``fe_clk`` and ``spi_sck``, the clock gates follow their enables and the scan
multiplexers pass functional data. In ``shift`` both are 1, so every flop is
clocked by ``clk_core``, the resets are held inactive and every clock gate is
open. No generated clock is needed in either mode.

Ports
-----

Port budgets count from the clock edge at the clock's pad (pin timing), as the
specification's limits require. The delays are therefore written against the
clock alone, without a reference pin. The launch or capture edge of an external
delay is then the ideal edge at the clock port, while the registers see the
propagated clock, so the whole insertion delay of the clock tree is charged
against the budget. The board is modelled by an ``sg13g2_buf_8`` driving every
input, clocks included, and a 10 pF load on every output.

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
   * - every input but ``clk_core``
     - ``shift``
     - ``clk_core``
     - 0, 20 ns
     -
   * - every output
     - ``shift``
     - ``clk_core``
     -
     - 0, 20 ns

The maximum output delay of -4.65 ns on ``pps``, ``irq_n`` and ``fe_en`` gives
12 ns from the ``clk_core`` edge at its pad to the output pin (7.35 + 4.65).
The minimum is 0, because a minimum of -4.65 ns would demand 4.65 ns of hold
margin at the fast corner.

``spi_miso`` is launched on the falling edge of ``spi_sck`` (the rising edge
of ``clk_spi_fall``) and its 20 ns
output delay is counted from the rising edge, so the path has half a period
less 20 ns. The ``spi_cs_n`` path into the asynchronous reset of the
``spi_sck`` registers is timed as recovery and removal against ``spi_sck``
through the same 16 ns input delay, so the release of the frame reset needs no
exception.

In ``func`` the scan ports have no delay. ``scan_out`` is held at 0, and
``scan_in`` is held at 0 by case analysis. The scan flops keep their scan data
checks while ``scan_en`` is 0, but their multiplexers ignore the scan data, so
its value in functional operation does not matter.

The output pads' Liberty capacitance limits (2.1 to 2.6 pF at the slow corner)
lie below the 10 pF board load, although the pads' delay tables reach 15 pF.
The outside pin ``pad`` of every output pad is therefore listed under
``[[timing.macro_pin]]`` in the sign-off configuration, which holds it to the
range of its tables instead.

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

Exceptions
----------

Every crossing between clocks and the asynchronous reset input are bounded by
one core period (7.35 ns) with ``set_max_delay -ignore_clock_latency`` and have
their hold check removed with ``set_false_path -hold``. No clock group and no
full false path is used, because either would remove the bound as well. There
is no multicycle path and no false path inside a clock domain.

.. list-table::
   :header-rows: 1

   * - Exception (``func`` only)
     - Paths
     - Reason
   * - max delay 7.35 ns from ``rst_n``
     - ``rst_n`` to the reset synchronizers of ``clk_core`` and ``fe_clk``
     - ``rst_n`` is asynchronous and reaches only the synchronizers, whose
       release is bounded to one core period
   * - hold removed from ``rst_n``
     - as above
     - an asynchronous input has no hold relation to any clock
   * - max delay 7.35 ns, ``fe_clk`` to ``clk_core``
     - Gray block pointer and the capture-restart handshake into two-stage
       synchronizers
     - asynchronous clocks, bounded to one core period
   * - max delay 7.35 ns, ``clk_core`` to ``fe_clk``
     - capture enable and capture restart into ``fe_clk`` synchronizers
     - asynchronous clocks, bounded to one core period
   * - max delay 7.35 ns, ``spi_sck`` to ``clk_core``
     - transfer toggle into its synchronizer, and the held word that the
       toggle qualifies
     - asynchronous clocks, bounded to one core period
   * - max delay 7.35 ns, ``clk_core`` to ``spi_sck``
     - read word held by the core, and the core reset into the asynchronous
       resets of the ``spi_sck`` registers
     - asynchronous clocks, bounded to one core period
   * - hold removed between each asynchronous pair above
     - as above
     - the synchronizers absorb the hold side, and held data is stable while
       its qualifier passes a synchronizer

Case analysis on ``test_mode``, ``scan_en`` and (in ``func``) ``scan_in`` is
described under Clocks and Ports. In ``shift`` the mode pins also hold
``rst_n`` and ``spi_cs_n`` away from every reset, so those inputs time only
their other paths.
