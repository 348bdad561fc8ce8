Run rp3: the six repairs laid out
=================================

rp3 is the whole flow by make from a clone of main at b2f5f6c, the RTL of
the six repairs (README, Repairs since release 1.0), with build/ a link to an
empty folder under /var/cache, at 12 threads: ``make gds FLOW_THREADS=12``.
During placement the clone was moved to d8e9d2b, which changes no file that a
stage had read and adds the slew step of the last repair (below), so every
stage ran with the files of d8e9d2b. The stages ran from 01:02 to 04:36
(3 h 34 min). The sign-off command then ran with ``--record`` at ``-j 12``
(``make signoff`` gives ``-j 8`` and no ``--record``), and the project's
scripts beside it with the commands of ``make signoff``.

What changed since rp2:

* The RTL of the filter: once the next window is complete, an update ends its
  channel loop after the channel in progress and goes on to its rates
  (Specification, Navigation filter). Synthesis gives 67,111 cells by the
  sign-off command's count, against 67,308 at rp2.
* The last repair in the reroute's session checks slew and capacitance at
  the Liberty's limits after its SRAM input step. Every pin within 6% of the
  slew limit (a 2.35 ns ceiling in place of the flow's 1 ns) or over its
  capacitance limit gets its net's driver one size up, or a buffer beside a
  driver that has no larger size. On rp2's rerouted database, in a side
  session, it buffered the ``nand4_1`` whose net failed rp2's sign-off and
  nothing else.

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan
     - 85 s and 38 s
   * - placement
     - 58% design utilization, as on rp1; 925 s
   * - clock tree, func and shift repair
     - 474 s, 295 s and 65 s
   * - global route
     - setup -0.047 ns (rp1 -0.117 ns), no overflow; 1,361 s
   * - detailed route
     - 0 violations; 3,355 s
   * - ECO
     - setup -0.493 ns and hold -0.193 ns before repair, -0.143 ns and
       +0.079 ns (fast) after legalisation in its own view; 947 hold buffers;
       16 SRAM output loads moved to their pins; 10,418 nets rerouted; 558 s
   * - ECO reroute
     - 0 router violations; 108 then 4 antenna nets, 175 and 4 diodes, none
       left
   * - last repair (``reports/eco_fix.rpt``)
     - see below; 81 nets rerouted, 0 antenna violations after; the reroute
       with its last repair 5,334 s
   * - final, GDS
     - 7 s and 323 s

The last repair, on the rerouted database's own extraction::

    before, on the rerouted database
      slow   setup   -0.463  hold    0.154
      typ    setup    2.583  hold    0.077
      fast   setup    4.217  hold    0.016
    insertion target 3.45 ns: 12 clock cells taken out
      single-load sg13g2_buf_1 and buf_2 steps above discriminator, filter,
      time-counter and SPI registers at 3.450 to 3.468 ns
    clock buffers stepped up for slew: 0
    SRAM read clocks: 2 delay cells taken out
      clock_delay_642_cell ahead of history 0's A_CLK, outputs at -0.207 ns
      clock_delay_1352_cell ahead of the filter SRAM's A_CLK, outputs at
      0.065 ns
    sram outputs over their share of the limit: 1
      u_core/u_ring1/u_macro/B_DOUT[10] 61.1 fF against 64.0, buffered
    sram input drivers: 4 stepped up (history 0's A_DIN[14] 0.466 ns and
      A_ADDR[5] 0.596 ns, history 1's A_DIN[33] and A_DIN[3]); five ring 1
      hold cells at 0.458 to 0.515 ns left
    slew and capacitance, nets repaired: 6
      four filter buf_1 to buf_2 (place24715/X 2.823 ns, place24707/X
      2.480 ns, place24706/X 2.346 ns, place24714/X 2.247 ns)
      u_regs/low_hold[22] and [23] sdfrbp_1 to sdfrbp_2 (Q at 2.256 and
      1.994 ns)
    hold endpoints delayed: 2 (ring 1's A_ADDR[7] at 0.016 ns, ring 0's
      A_DIN[22] at 0.026 ns)
    nets rerouted: 81
    antenna violations after the reroute: 0
    after, new nets without parasitics
      slow   setup    0.095  hold    0.192
      typ    setup    2.829  hold    0.128
      fast   setup    4.311  hold    0.058

Without the new step, ``place24715/X`` at 2.823 ns would have failed the
electrical check as rp2's ``nand4_1`` did.

Sign-off of rp3
---------------

The sign-off command (signoff 1.6d, ``-j 12``, ``--record``) ran from 04:36
to 06:00 and ends **SIGNOFF OPEN**: 27 checks pass, size and routing fail
only on their rows of signoff/pending, and frozen, rebuilt, levels, faults
and record have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - rp3
     - rp2
   * - slack
     - pass: setup +0.065 ns in func at the slow corner (the SPI address
       register ``addr_q[12]`` into the filter SRAM's ``A_DIN[5]``), then
       +0.148 ns in the discriminator; hold +0.049 ns fast (``addr_q[12]``
       into the scan input of a filter operand register), +0.130 ns typical,
       +0.187 ns slow (runs/rp3_worst_paths.txt)
     - setup +0.017 ns, hold +0.028 ns
   * - electrical
     - pass, 19 of 19 items: every cell pin, SRAM pin and output pad
     - **failed** on one net at 2.67 ns against 2.507 ns
   * - clocks
     - pass
     - pass
   * - size, routing
     - open on their rows (67,111 cells against the ceiling of 46,500; the
       ``tool:`` top-layer row)
     - the same
   * - drc, lvs, power, ir
     - pass; DRC 3 of 3 items in 5,014 s (708 markers where bond pads meet their I/O cells lie inside the kit's black boxes and are not counted); power 30.59 mW; LVS 28 of 28; IR 0.16% (1.86 mV) on VDD and 0.14%
       (1.72 mV) on VSS
     - pass
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, crossings, placement, macros, grid, antenna, corners,
       parasitics, sdc, constrained, exceptions
     - pass; bench 15 of 15 (rate update 5,357 cycles); coverage 98.3% of
       lines and 98.0% of branches; mutants 26 of 30, the bar, and 17 of 20,
       with the filter's early end of the channel loop stuck off as the new
       survivor (doc/verification.rst); gatesim 20 of 20
     - pass; mutants 27 of 30

Project scripts on rp3
----------------------

.. list-table::
   :header-rows: 1

   * - Script
     - rp3
     - rp2
   * - scripts/clock_tree.sh (extracted, three corners)
     - pass: insertion 3.098 to 3.480 ns slow, 1.964 to 2.190 ns typical;
       skew 0.383 ns slow, 0.226 ns typical
     - insertion 3.063 to 3.485 ns, skew 0.421 ns
   * - scripts/power_windows.py (typical corner, extracted)
     - full load 30.82 mW; idle 14.20% (pass); six on lane 0 35.97% (pass);
       spread 60.83%, open on its row
     - 13.76%, 35.42%, 60.11%
   * - scripts/check_floorplan.py, scripts/pad_loads.py --check,
       scripts/gated_flops.py, scripts/scan_shift.py, four-state reset
     - pass: 55.5% of the core, 0 of 48 pad loads beyond their tables,
       98.32% of flops gated, four chains of 2,189 flops shift, four-state
       check passes
     - the same
   * - scripts/cell_count.py
     - open on its row: 67,110 logic cells
     - 67,307

What was not run: the hand-off views (``make handoff``) and the stricter
antenna deck were not run on rp3. The record that ``--record`` wrote is
committed as runs/signoff.csv, since nothing failed outside the pending
rows: setup +0.065 ns, hold +0.049 ns, 30.59 mW, 45,864 timed and 294
excepted endpoints, 72,358 synthesized cells with buffers and ties, and
5,197,010 um of wire.
