Run rp2: the repaired design's ECO and last repair, made again
==============================================================

rp2 is ``make gds FLOW_THREADS=10`` in the clone that ran rp1, updated to
8de0a40, with build/ the same link under /var/cache. The stage stamps follow
the content of their inputs, and from synthesis to detailed routing nothing
changed since rp1 (a1d40c1), so make kept rp1's databases up to
``5_route.odb`` and ran the ECO stage, the ECO reroute with its last repair,
the final database and the GDS again. The same command from a clean checkout
of 8de0a40 at 10 threads would rebuild those earlier stages to the same
databases first (rp1's 3 h 37 min in all). The sign-off command then ran
with ``--record`` at ``-j 10`` (``make signoff`` gives ``-j 8`` and no
``--record``), and the project's scripts beside it with the commands of
``make signoff``.

What changed in the flow since rp1 (flow/eco_fix.tcl, flow/eco_common.tcl,
flow/eco.tcl):

* The ECO stage moves an SRAM output's lone load buffer beside the pin, off
  the macro edge that the pin lies on. It looked only at the top and bottom
  edges, so on rp1 the buffer of the filter SRAM's ``A_DOUT[23]``, whose pins
  face east, went 270 um below the pin, and the reroute then read 85.2 fF on
  that output.
* The last repair in the reroute's session, on the rerouted database's own
  extraction, now also takes clock cells out where the insertion or an SRAM's
  reads need it (Specification, Clock tree), steps up clock buffers for slew,
  repairs setup with a margin of 0.10 ns and the SRAM inputs' slew above
  0.45 ns, before the hold repair that it already made.

Two attempts stopped before this one. The first, at 68db9f3, ended
in the last repair with ``GRT-0703``: with the incremental global route open,
``remove_buffers`` merges the two nets' global routes at the removed cell's
pin, and no segment ended there. The clock edits now go ahead of the
incremental route, and their nets are marked for it afterwards. The second
was stopped by hand during the ECO stage, when a side session on rp1's
rerouted database showed the lone buffer of ``A_DOUT[23]`` going below the
macro.

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to detailed routing
     - rp1's databases (runs/routed_rp1.rst)
   * - ECO
     - setup -0.293 ns before repair and +0.007 ns after legalisation in its
       own view, as on rp1; 13 SRAM output loads moved beside their pins,
       10,196 nets rerouted (rp1 10,184); 313 s
   * - ECO reroute
     - 0 router violations; 108 then 6 antenna nets, 145 and 6 diodes, none
       left
   * - last repair (``reports/eco_fix.rpt``)
     - see below; 68 nets rerouted, 0 antenna violations after; the reroute
       with its last repair 4,642 s
   * - final, GDS
     - 8 s and 258 s

The last repair, on the rerouted database's own extraction::

    before, on the rerouted database
      slow   setup   -0.670  hold    0.083
      typ    setup    2.603  hold    0.057
      fast   setup    4.295  hold    0.030
    insertion target 3.45 ns: 12 clock cells taken out
      clock_delay_280_cell (sg13g2_dlygate4sd1_1) above
        u_core/u_clock_control/restart_state[3] at 3.546 ns
      11 single-load sg13g2_buf_1 steps above register-block, time-counter
        and SPI registers at 3.459 to 3.535 ns
    clock buffers stepped up for slew: 0
    SRAM read clocks: 2 delay cells taken out
      clock_delay_399_cell (sg13g2_buf_2) and clock_delay_61_cell
      (sg13g2_dlygate4sd1_1) ahead of the filter SRAM's A_CLK, outputs at
      -0.070 ns
    sram outputs over their share of the limit: 1
      u_core/u_ring1/u_macro/B_DOUT[10] 70.9 fF against 64.0, buffered
    sram input drivers: 4 stepped up (history 1's A_DIN[13] 0.642 ns, the
      filter SRAM's A_DIN[13] to [15]); three ring 1 hold cells at 0.455 to
      0.534 ns left
    setup repair: 23 endpoints, then 4; 25 cells resized, 10 pins swapped
    hold endpoints delayed: 0
    nets rerouted: 68
    antenna violations after the reroute: 0
    after, new nets without parasitics
      slow   setup    0.135  hold    0.144
      typ    setup    2.856  hold    0.092
      fast   setup    4.381  hold    0.030

Sign-off of rp2
---------------

The sign-off command (signoff 1.6d, ``-j 10``, ``--record``) ran from 22:28
to 23:28 and ends **SIGNOFF FAIL**: 26 checks pass, electrical fails, size
and routing are open on their rows of signoff/pending, and frozen, rebuilt,
levels, faults and record have nothing to judge (the record's 18 figures were
written to the clone's runs/signoff.csv and not compared; they are not
committed, since the record is renewed only with a passing run).

.. list-table::
   :header-rows: 1

   * - Check
     - rp2
     - rp1
   * - slack
     - pass: setup +0.017 ns in func at the slow corner (the filter's operand
       register ``g_operands[0].u_lane.b_0[1]``), then +0.089 ns at the
       filter SRAM's ``A_DIN[5]``; hold +0.028 ns fast (the context SRAM's
       ``A_DIN[1]``), +0.092 ns typical, +0.135 ns slow
       (runs/rp2_worst_paths.txt)
     - setup -0.378 ns
   * - electrical
     - **fails**: ``u_core/u_nav/_36964_/Y`` (a ``nand4_1``) 2.667 ns and its
       load ``place24675/A`` 2.670 ns against 2.507 ns, slow corner, both
       modes; the driver carries 149.8 fF; every SRAM pin passes
     - history 1's ``A_DIN[13]`` at 0.672 ns
   * - clocks
     - pass
     - clock slew 187.5 ps at six pins
   * - size, routing
     - open on their rows
     - the same
   * - drc, lvs, power, ir
     - pass; DRC 3,566 s; IR 0.16% (1.98 mV) on VSS and 0.15% (1.76 mV) on
       VDD; sign-off power 30.13 mW
     - DRC not finished, the rest pass
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, crossings, placement, macros, grid, antenna, corners,
       parasitics, sdc, constrained, exceptions, goals
     - pass; bench 15 of 15 (rate update 5,357 cycles); coverage 98.3% of
       lines and 98.0% of branches; mutants 27 of 30 and 17 of 20, the same
       six survivors as before
     - gatesim, mutants and rtl not finished, the rest pass

The one failing net is the operand path that closes setup last: its driver
is a ``nand4_1`` at (868.8, 578.3) um and its one load, ``place24675``, at
(675.8, 540.5) um, and the driver carries 149.8 fF, much more than the
half-perimeter of 230 um gives, so the net's route is long. The setup step of
the last repair made ``place24675`` a ``buf_2`` (it was a ``buf_1`` on the
rerouted database), which raised the load further, and the repair checks
slew afterwards only at SRAM inputs. A later side session on rp2's rerouted
database (its ``5_4_eco_rerouted.odb`` and extraction, the last repair run
with the global route left out) read ``place24675/A`` at 2.61 ns against
2.51 ns before the setup step and 2.62 ns after it, so the slew came with the
rerouted database and the larger buffer added only 0.01 ns.

Project scripts on rp2
----------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - tests/fourstate/run.sh
     - pass
   * - scripts/scan_shift.py
     - pass, four chains of 2,188 to 2,189 flops
   * - scripts/clock_tree.sh --extract
     - pass: insertion 3.063 to 3.485 ns at the slow corner (limit 3.5 ns),
       skew 0.421 ns (limit 0.6 ns); typical 1.931 to 2.196 ns, skew
       0.264 ns; leaf slew 0.129 ns slow, 0.094 ns typical
   * - scripts/power_windows.py
     - full load 30.35 mW; idle 4.18 mW (13.76%, limit 15%); six channels on
       lane 0 10.75 mW (35.42%, limit 40%); six spread over all lanes
       18.24 mW (60.11%), open on its row ``power_windows.spread``
   * - scripts/check_floorplan.py, scripts/pad_loads.py,
       scripts/gated_flops.py
     - pass; 55.5% of the core in cells and SRAMs; 0 of 48 pad loads beyond
       their tables; 98.3% of 8,754 flops gated
   * - scripts/cell_count.py
     - open on its row: 67,307 logic cells against 31,000 (ceiling 46,500)

What the next run needs
-----------------------

* The slew of the one failing net. The setup step of the last repair made
  ``place24675`` a ``buf_2`` (from ``buf_1``) 230 um from its ``nand4_1``
  driver ``u_core/u_nav/_36964_``, and then checked slew only at SRAM inputs.
  A slew and capacitance repair of the nets that the last repair changed,
  after its setup step and on its own view, or a driver that is not a
  four-input NAND at the far end of that net. The ECO and the reroute must
  then run again: a database read anew has every net re-laid by the router.
* The record renewed with ``--record`` by a run that passes.
