Release candidate rc1
=====================

rc1 is the first run of the whole flow by make from a clean checkout, with
build/ a link to an empty folder under /var/cache, at 8 threads. ``make route``
ran at f8f779d. The checkout was then brought to bd6b0b8, which changes only
the ECO stage (flow/eco.tcl, flow/eco_clock.tcl and the ECO stamp's file
list), and ``make signoff`` and ``make handoff`` ran there. The stamps follow
the content of each stage's inputs, so synthesis to detailed routing were not
repeated, and the ECO stage and everything after it ran at bd6b0b8. The
placement and chain order are main's (the stitching of 9562c42), so rc1
differs from r2 from placement on.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Other
   * - synthesis
     -
     -
     - 64,145 logic cells, 54 s
   * - placement
     - +0.089
     - 0
     - 55% utilization, 1,813,717 um², 594 s
   * - tree, at placement
     - -0.936
     - -16.1
     - 266 s
   * - repair after the tree, func
     - -0.101
     - -0.128
     - 181 s, 1,902,134 um²
   * - hold in shift
     -
     -
     - worst hold +0.009 ns, 33 s
   * - global route, before repair
     - -0.742
     - -24.8
     -
   * - global route, after repair
     - -0.079
     - -0.492
     - 513 s, 58% utilization, 1,907,993 um²
   * - detailed route
     -
     -
     - 4,868 s with three antenna rounds (35, 4, then 0 nets), 0 violations
   * - routed, extracted per corner, before the ECO
     - -0.187
     - -1.622
     - hold -0.148 slow, -0.102 typical, -0.090 fast
   * - ECO, after legalisation (the stage's own view)
     - +0.051
     - 0
     - hold +0.169, +0.115, +0.059; 340 s, then 2,022 s of reroute

ECO stage
---------

r2's sign-off missed setup by 0.509 ns on an enable that the ECO had itself
buffered. A net that the resizer makes or changes loses its extracted
parasitics, and with no estimate the timer gave it no wire at all (EST-0027),
so the buffer ``fanout31328`` was sized for 24 fF of pins and routing loaded it
with 183 fF. The same blind buffers gave history 1's data pins 0.806 ns of
slew. The resizer's own placement estimate cannot be mixed with extracted
parasitics in this OpenROAD (EST-0104, and setting its source directly
corrupted a later command), so each such net now gets the signal wire
capacitance over its half-perimeter as a load, and each repair runs a second
time on them. On r2's database that took the stage's own setup figure from
-0.383 to +0.002 ns. A buffer that drives an SRAM input above 0.5 ns is made
larger, and buffers left with no load (two of r2's clock buffers, which
stopped the clock tree report) are removed.

The always-on clock is sized to its loads before the incremental global route
starts. On rc1 it touched 477 cells: 323 buffers were made smaller within
120 ps of slew at the slow corner, 4 delay cells were removed, and 20 buffers
went back to their routed size to keep each sink between its routed latency
and the latest routed insertion. On r2's database with its own parasitics the
always-on clock fell from 5.02 to 3.35 mW at typical.

ECO lines of rc1::

    always-on clock: 477 cells, 323 buffers resized, 3 steps back up,
      4 delay cells removed, 20 buffers back to their routed size
    unloaded buffers removed: 3
    nets without extracted parasitics, loaded by their length: 1344
    sram input drivers made larger: 8
    ties moved beside their loads: 1531
    after legalisation, func
      slow   setup    0.051  hold    0.169
      typ    setup    2.848  hold    0.115
      fast   setup    4.346  hold    0.059
    nets rerouted: 8728

Sign-off of rc1
---------------

``make signoff`` ran ``signoff run signoff/barbizon.toml -D build=build/flow -j 8``
on the final database: SIGNOFF FAIL, 25 checks passed. Slack, electrical and
routing stayed open on their pending rows, and record failed because four
figures moved from r2's row of runs/signoff.csv (below). lock was not
applicable, because the checkout has no locked copy beside it to compare. A
run with ``--only slack,exceptions,power --record`` then renewed those
figures in runs/signoff.csv (setup and hold slack, exceptions, excepted
endpoints, power). The other figures lie within 2% of r2's and keep its
values.

.. list-table::
   :header-rows: 1

   * - Check
     - r2
     - rc1
   * - setup, func slow
     - -0.509 ns, 16 endpoints, TNS -2.675
     - -0.206 ns, 20 of 16,485 endpoints, TNS -1.295; worst
       ``u_disc/lane_q[1]`` to ``u_disc/triple_i[19]``, then the enable of
       the filter's register gate ``u_nav/_47277__copy1`` (-0.177)
   * - hold, every mode and corner
     - met, +0.029 ns
     - met, +0.020 ns (fast), +0.033 ns (slow)
   * - electrical
     - spi_miso pad, 5 SRAM data pins over their slew limit, one net at
       312.6 fF
     - spi_miso pad only (10.25 pF against the 10 pF of its tables)
   * - clocks
     - pass
     - pass; clock slew 74.5 ps at typical, clk_core port skew 0.231 ns
       in ``func`` and 0.462 ns in ``shift`` at the slow corner
   * - exceptions
     - 2 of 19 match no path
     - pass, 15 exceptions
   * - power (sign-off workload, typical)
     - 30.76 mW
     - 29.15 mW
   * - ir
     - 0.159% VDD, 0.168% VSS
     - 0.161% VDD (1.94 mV), 0.152% VSS (1.82 mV)
   * - drc, lvs, antenna, routing rules
     - pass
     - pass, 0 violations, 200,319 instances compared
   * - gatesim, equiv, rtl, mutants, coverage, bench, crossings
     - pass
     - pass
   * - routing top_layer
     - open (``tool:`` row)
     - open, same result

The ECO's own view read +0.051 ns. Sign-off read about 0.25 ns worse on each
routed database that had this ECO: rc1 (-0.206 ns), a side run from rc1's
routed database without the always-on clock step (-0.210 ns, 10 endpoints)
and a second ECO pass on that side run's result (-0.234 ns, 12 endpoints,
worst the filter's gate enable again). A second pass therefore does not
converge. The paths are chains of placement buffers (``sg13g2_buf_1`` with
fanouts of 7 and 8) whose nets the reroute and sign-off's extraction load
more than their half-perimeter, and the register-gate enables of the filter,
the plan's known risk. The next ECO repairs setup with the measured gap as
its margin.

Project scripts on rc1
----------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - tests/fourstate/run.sh
     - pass
   * - scripts/scan_shift.py
     - pass, four chains of 1,937 to 1,938 flops
   * - scripts/clock_tree.sh --extract
     - fails: insertion 3.051 to 3.538 ns at the slow corner against
       3.5 ns, latest ``u_time/pps_set`` on the time counter's always-on
       branch; skew 0.488 ns; typical 1.927 to 2.195 ns. The two unloaded
       buffers that stopped it on r2 are removed by the ECO
   * - scripts/power_windows.py
     - fails on idle: full load 29.38 mW, six channels 10.81 mW (36.8%,
       passes), idle 4.49 mW (15.3%, limit 15%), spread six channels 59.0%
   * - scripts/check_floorplan.py
     - pass
   * - scripts/cell_count.py, scripts/gated_flops.py
     - pass, 64,145 logic cells, 98.1% of 7,751 flops gated

Clock power by group (mW, typical corner):

.. list-table::
   :header-rows: 1

   * - Group
     - Full load
     - Six
     - Idle
   * - pad, root and trunks
     - 2.61
     - 2.61
     - 2.61
   * - local trees
     - 12.96
     - 4.07
     - 1.07
   * - clock gates
     - 0.78
     - 0.32
     - 0.17
   * - register clock pins
     - 4.29
     - 1.47
     - 0.41

Against r2 the pad, root and always-on branches fell from 3.84 to 2.61 mW
and idle from 6.19 to 4.49 mW.

Hand-off
--------

``make handoff`` then wrote every view into build/handoff in 2 minutes: the
GDS (197 MB), the LEF abstract, the netlists with and without supplies, the
scan chain list, SPEF and a Liberty model at each corner, the SDC of both
modes, the three power reports and the IR reports. None of them is committed.
