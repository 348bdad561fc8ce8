Routed run r2
=============

r2 is the first routed run of the floorplan with every SRAM on a core edge
(run record floorplan_fp2), the rebuilt clock tree, the three RTL changes for
idle power (specification, Changes after RTL freeze) and the ECO stage that
repairs on each corner's extraction. It ran at 8 threads. Synthesis, floorplan,
placement, tree and global route ran by make at 554131e, with 4c03f32's tree
script from the tree stage on. Detailed route, ECO, final database and GDS ran
stage by stage from branch r2 (38426fe and the fill of e506ced), because the
scan stitching and the `func` constraints on main changed after r2 was
placed (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Other
   * - placement
     - +0.089
     - 0
     - 55% utilization, 1,813,514 um², 743 s
   * - tree, at placement
     - -0.936
     - -12.8
     - insertion 3.095 to 3.442 ns, skew 0.347 ns over 7,522 pins (flow's
       own estimate); 349 trunk buffers, 2,544 tree buffers, 523 delay cells
   * - repair after the tree, func
     - -0.073
     - -0.099
     - design area 1,901,879 um²
   * - hold in shift
     -
     -
     - worst hold +0.024 ns
   * - global route, before repair
     - -0.743
     - -24.8
     - no overflow after 100 extra iterations (r1 needed 16)
   * - global route, after repair
     - -0.071
     - -0.399
     - 1,349 s, 58% utilization, 1,909,031 um²
   * - detailed route
     -
     -
     - 4,104 s on a loaded machine, 0 violations, 0 antenna violations
   * - routed, extracted per corner, before ECO
     - -2.076
     - -4.4
     - the worst endpoint is a scan hop from ``fe_clk`` to ``spi_sck``
       (below); hold -0.094 slow, -0.078 typical, -0.097 fast

Scan hops between ``spi_sck`` and ``fe_clk``
--------------------------------------------

The stitching orders flops along the die, so a chain can pass straight from a
``spi_sck`` flop to a ``fe_clk`` flop. In ``func`` the two clocks had no
relation, and the timer took the nearest edges of their periods as a
synchronous path::

    Startpoint: u_core/u_capture/u_enable_sync.stage2$_DFF_PN0_
    Endpoint: u_core/u_spi/held_addr[6]$_DFFE_PN0P_
    Path Group: spi_sck
                                        -2.076   slack (VIOLATED)

r2 was placed with both directions bounded to one core period in ``func``.
The early sign-off in CI then failed the bound of one direction as matching
no path, and a second placement (8c6c8ee, one direction only) had hops the
other way, because the chain order follows placement. The stitching on main
(9562c42) now traces each flop's clock in ``func`` to its port and puts the
``fe_clk`` and ``spi_sck`` flops into the chains as two runs between
``clk_core`` flops, so no exception is needed. r2 keeps its own chains and is
judged with the constraints it was built with (branch r2, 38426fe).

ECO and final database
----------------------

The ECO stage (repair on each corner's extraction, ties moved beside their
loads, hold margin 0.10 ns) took 200 s and the full reroute from guides
2,356 s, with 0 violations. It moved 1,535 ties and rerouted 8,416 nets. After
legalisation the stage itself read hold +0.259, +0.165 and +0.100 ns (slow,
typical, fast); its setup figure of -2.026 ns is the scan hop above, timed
without its bound in that session. The GDS stage with the gap fill took 244 s.

Sign-off of r2
--------------

``signoff run signoff/barbizon.toml -D build=build/flow -j 8 --record`` from
branch r2 (38426fe) on the final database: SIGNOFF FAIL, 23 checks passed,
drc, clocks and record failed only because their pending rows had nothing
left under them, exceptions failed, and routing, slack and electrical stayed
open on their rows. The row of runs/signoff.csv is this run's.

.. list-table::
   :header-rows: 1

   * - Check
     - r1
     - r2
   * - setup, func slow
     - -1.830 ns, 182 endpoints, TNS -117.1
     - -0.509 ns, 16 of 16,485 endpoints, TNS -2.675; worst
       ``gen_lane[0].u_lane/passed_block[21]`` to the enable of a register
       clock gate in the filter
   * - hold, every mode and corner
     - -0.079 ns fast, -0.348 in shift at ``scan_in[3]``
     - met, worst +0.029 ns
   * - clocks (clock slew at typical, port skew in each mode)
     - slew 471 ps on 153 pins, shift port skew 2.40 ns
     - pass
   * - drc
     - fill density under 25% in 17 windows
     - pass, 0 violations
   * - electrical
     - test_mode tree 3.81 ns, A_DOUT[7] 115 fF, spi_miso pad 10.25 pF,
       root fanout 32
     - spi_miso pad 10.25 pF (the pad's own pin on a 10 pF board), history 1
       A_DIN[27] slew 0.806 ns against 0.595 (5 pins), one net 312.6 fF
       against 300
   * - exceptions
     - pass
     - the bound from ``fe_clk`` to ``spi_sck`` matches no path in r2
   * - ir
     - 0.243% VDD at 38.6 mW
     - 0.159% VDD (1.91 mV), 0.168% VSS at 30.8 mW
   * - lvs, gatesim, equiv, crossings, antenna, grid, power, goals
     - pass
     - pass

Project scripts on r2
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/scan_shift.py
     - pass, four chains of 1,937 to 1,938 flops
   * - tests/fourstate/run.sh
     - pass
   * - scripts/check_floorplan.py
     - pass, every SRAM supply pin on a grid via, signal wires on Metal1 to
       Metal5
   * - scripts/cell_count.py, scripts/gated_flops.py
     - pass, 64,145 logic cells, 98.1% of 7,751 flops gated
   * - scripts/clock_tree.sh --extract
     - fails: two tree nets of the always-on clock-control branch are left
       unannotated by the extraction, so no routed insertion figure
   * - scripts/power_windows.py
     - fails: full load 31.00 mW, six channels 12.46 mW (40.2%), idle
       6.19 mW (20.0%), spread six channels 61.2%

Clock power by group (mW, typical corner, routed r2). The ECO takes the trunk
rule off the trunk nets, so trunks are counted with the pad and root.

.. list-table::
   :header-rows: 1

   * - Group
     - Full load
     - Six
     - Idle
   * - pad, root and trunks
     - 3.84
     - 3.84
     - 3.85
   * - local trees
     - 13.33
     - 4.49
     - 1.53
   * - clock gates
     - 0.77
     - 0.32
     - 0.17
   * - register clock pins
     - 4.30
     - 1.47
     - 0.42

Against r1, full load fell from 38.89 to 31.00 mW and idle from 9.00 to
6.19 mW. What remains in idle is the 3.85 mW ahead of the unit gates: the
four root split buffers, the always-on trunks and their delay chains
(clock_delay_279 to 284 on the clock-control branch alone add 1.5 ns). The
next tree keeps delay off the always-on branch and moves the unit gates to
the root's outputs. Not run on r2: the hand-off views.
