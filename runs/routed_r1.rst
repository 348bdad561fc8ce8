Routed runs g1 and r1
=====================

Two passes went past placement. g1 ran on the trial netlist with the scan
chains stitched (bf4f76d) and stopped at global route. r1 ran on the frozen
RTL (e3f8782) through detailed route, the final database, the GDS with seal
ring and fill, and a whole sign-off run in both modes (4d2aadf). Both are at
``LANES`` = 4 on the 1,814.40 um core, 8 threads.

Pass g1
-------

Placement with the four chains stitched ended at -0.326 ns, and the tree
(3.336 to 3.822 ns from the pad) with repair at -0.378 ns. The worst paths ran
from the spoof monitor's step decode through the operand multiplexers into its
16x16 multiplier. In ``shift``, the falling-edge ``spi_miso`` register at the
end of chain 1 launched half a tester period late and missed the 20 ns budget
by 7.30 ns on ``scan_out[1]`` and 6.24 ns on ``spi_miso``. Both led to RTL
changes before freeze (fae6808): registered multiplier operands, and a clock
multiplexer of its own for the miso register.

Global route had no overflow, but read -2.622 ns, TNS -203.5 ns. Weak gates
drove nets of up to 0.21 pF, for example::

    u_core/u_disc/_08075_/Y (sg13g2_nor2_1)   0.092 pF  slew 1.170  0.931
    u_core/u_disc/_08078_/Y (sg13g2_o21ai_1)  0.207 pF  slew 2.033  2.061

That net is 245 um long at placement, with 0.043 pF of estimated wire. Its two
cells lie north and south of the context SRAM, which blocks Metal1 to Metal4,
and Metal5 runs east to west, so the router takes it around the SRAM's
785 um width. Global route now repairs design, setup and hold on the routed
lengths, and placement buffers nets over 800 um. g1 reached -1.451 ns,
TNS -65.0 ns, after 2,362 s of global route with repairs, and was not routed
further.

Pass r1
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Other
   * - placement
     - +0.131
     - 0
     - 55% utilization, 1,806,107 um²
   * - tree
     - -0.677
     - -4.011
     - insertion 3.169 to 3.575 ns, skew 0.406 ns (flow's own estimate)
   * - repair after the tree, func
     - -0.018
     - -0.029
     - 
   * - hold in shift
     - 
     - 
     - worst hold -0.003 ns, shift setup +2.855 ns
   * - global route, before repair
     - -3.083
     - -207.5
     - no overflow, 7,180,459 um of wire
   * - global route, after repair
     - -0.588
     - -11.9
     - 1,246 s, 121,699 fillers
   * - detailed route
     - 
     - 
     - 3,602 s, 0 violations, 0 antenna violations after two diode rounds
   * - GDS
     - 
     - 
     - 187 s, fill to 39 to 52% on every layer

The sign-off run of r1 (4d2aadf) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, placement, structure, antenna, crossings, grid, equiv, corners, constrained, sdc, exceptions, macros, lvs
     - pass
   * - slack
     - setup func slow -1.612 ns (182 endpoints, TNS -93.3 ns), worst
       ``u_core/u_disc/lane_q[0]`` to ``triple_i[19]``; hold -0.450 ns (slow),
       -0.371 (typical), -0.311 (fast) in both modes, worst a scan hop from
       ``gen_lane[1].u_lane/dump_sums[86]`` to ``u_arbiter/ctx_rdata[14]/SCD``
   * - parasitics
     - 158 nets unannotated at every corner, the trunk nets with the
       double-width rule and the root-gate nets ahead of them
   * - electrical
     - slew on the ``test_mode`` tree at clock control (3.81 ns against
       2.51), context SRAM ``A_DOUT[7]`` at 115 fF against 64, fanout 32 on
       the clock root buffer
   * - clocks
     - clock slew 471 ps against 150 ps on 153 of 7,751 pins; port skew in
       ``shift`` 2.40 ns against 1.5 at the capture registers behind the
       test clock multiplexer
   * - routing
     - the 24 signal ports' pins lie on the bond pads' TopMetal2
   * - mutants, gatesim, rtl, drc, power, ir
     - see below

The scan shift through all four chains (1,937 to 1,938 flops) passes on the
routed netlist, and ``scan_out`` is low with ``scan_en`` low. The project's
clock-tree measurement stops on the same 158 unannotated trunk nets, so r1 has
no routed insertion figure.

ECO e1
------

The ECO stage ran on r1's routed database (flow/eco.tcl, flow/eco_route.tcl at
1c2e9cf): one nominal extraction read for every corner, repair of slew,
capacitance and fanout, setup repair with the modes held, and hold repair
with ``scan_en`` and ``test_mode`` free. It inserted 15 design buffers, sized
40 cells up and inserted 126 hold buffers, and 4,361 nets lost their wires.
Detailed routing over the remaining wires first stopped on DRT-1010 (jogs onto
off-grid SRAM and pad pins that the router cannot read back), and, with those
nets cleared too, reported 220,981 violations a third into its first pass,
because it routed every net from its guides over the old wires. The stage now
removes every signal wire and reroutes the whole design from the guides, which
took about 30 minutes and ended with no violation and no antenna fault.
Legalisation had left one resized flop on a placed trunk buffer, so the
trunk buffers are now released during the ECO's legalisation and the stage
checks the placement.

Timed on a copy without that check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - r1 setup / hold (ns)
     - e1 setup / hold (ns)
   * - func, slow
     - -1.830 (182) / -0.018 (1)
     - -1.769 (169, TNS -79.3) / met
   * - func, typical
     - met / -0.020 (3)
     - met / -0.015 (1)
   * - func, fast
     - met / -0.079 (99)
     - met / -0.054 (97)
   * - shift, slow
     - met / -0.348 (2)
     - met / -0.193 (1)
   * - shift, typical
     - met / -0.298 (5)
     - met / -0.210 (2)
   * - shift, fast
     - met / -0.285 (101)
     - met / -0.228 (98)

The ECO gains little, because it repairs on one nominal extraction: the fast
corner's hold misses (about 0.88 times the capacitance) and the slow corner's
setup (1.12 times) are not what it sees. The setup misses are the detoured nets
around the context SRAM, which sizing alone cannot recover.

ECO e2
------

e2 is the same ECO with the trunk buffers released during legalisation
(11aee11). Its placement check passes, routing ends with no violation and no
antenna fault, and flow/final.tcl and flow/gds.py write its database and GDS.
Its timing equals e1's within 1 ps (setup -1.770 ns in func at the slow
corner, 169 endpoints, TNS -79.3 ns; hold -0.054 ns at the fast corner and
-0.193 to -0.228 ns in shift). With the project's own extraction (slow 1.11,
fast 0.89 times nominal), the clock measures 3.166 to 4.280 ns and 1.115 ns of
skew at the slow corner, 2.003 to 2.828 ns and 0.824 ns typical, and 1.335 to
1.936 ns and 0.601 ns fast. Not run on e2: DRC, LVS, power and the power
windows.

Floorplan trial fp1
-------------------

To take the detour away, fp1 stood the context SRAM upright between the two
ring SRAMs against the north edge (R90, pins east), so that no net has to pass
it, with the flow's slew held to 1 ns. Placement reached -0.054 ns and the
repaired tree -0.306 ns, but global route failed with 371 overflows after 100
congestion iterations. 337 of the 342 congested tiles lie along the SRAM's pin
edge and around it (x 1,200 to 1,400 um, y 1,400 to 2,200 um), where its
address, data and mask pins meet the lane logic in a 140 um channel on each
side. The trial is not kept: the floorplan still places the context SRAM
under the lane band.

With the bracketed names replaced (flow/final.tcl at 1c2e9cf, on a copy of
r1), the sign-off parasitics check passes at every corner, and the clock nets
are timed with their wires. The hold misses above were largely an effect of
the unannotated trunks:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -1.830 (182 endpoints, TNS -117.1)
     - -0.018 (1 endpoint)
   * - func, typical
     - met
     - -0.020 (3 endpoints)
   * - func, fast
     - met
     - -0.079 (99 endpoints)
   * - shift, slow
     - met
     - -0.348 (2 endpoints, from ``scan_in[3]``)
   * - shift, typical
     - met
     - -0.298 (5 endpoints)
   * - shift, fast
     - met
     - -0.285 (101 endpoints)

The project's scripts give on the same routed netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - clock insertion from the pad (ns)
     - 3.099 to 4.118
     - 1.974 to 2.788
     - 1.327 to 1.989
   * - skew over 7,522 clock pins (ns)
     - 1.019
     - 0.814
     - 0.662

.. list-table::
   :header-rows: 1

   * - Window (typical corner)
     - Standard cells (mW)
     - Clock network (mW)
     - Share of full load
   * - full load, 24 channels
     - 38.89
     - 23.73
     - 100%
   * - six channels, 0 to 5
     - 16.75
     - 11.42
     - 43.1% (limit 40%)
   * - six channels spread over the lanes
     - 22.58
     - 16.61
     - 58.1%
   * - idle
     - 9.00
     - 7.06
     - 23.1% (limit 15%)

The clock network dominates every window. Its tree buffers are all
``sg13g2_buf_16``, and the always-on trunks run whenever the chip is clocked.

r1's DRC found only fill faults: 1,180 Metal2 fill pieces under 1 um wide and
574 under 0.42 um apart (fewer on Metal3 to Metal5), and Metal3 to Metal5 under
the 25% minimum in some 800 um windows. With narrow and close pieces dropped
(0364cc5), a DRC run on the same layout (4,041 s) finds only the windows:
9 on Metal3 and 4 each on Metal4 and Metal5, over the middle of the core. There
the wires are dense and the fill, kept 1 um from every wire, finds little room.
A denser pattern where a window runs short is the next fix.

The worst setup path and the worst hold paths of r1 are in r1_worst_paths.txt.

.. image:: route_r1.png
   :width: 600
