Floorplan trial fp2
===================

r1's worst setup paths after routing were nets with cells on both sides of
the context SRAM, which sat inside the core under the lane band. The SRAM
blocks Metal1 to Metal4 over 784 um and Metal5 runs east to west, so those
nets detoured around it. Trial fp1 (context SRAM upright between the rings)
overflowed its pin channel. fp2 placed three candidates with every SRAM on a
core edge, each pin edge facing the unit it serves, and a pin channel in front
of it held to 30% density (40 um for the 256x64 and two-port SRAMs, 30 um for
the filter SRAM, 20 um for the monitor SRAM).

.. list-table::
   :header-rows: 1

   * - Candidate
     - North edge
     - West edge
     - East edge
     - South edge
   * - A
     - context (R0), ring 1 (R0)
     - ring 0 (R90), history 1 (R90)
     - history 0, monitor (R270)
     - filter, history 2 (MX)
   * - B
     - ring 0, ring 1 (R0)
     - context, filter (R90)
     - history 0, monitor (R270)
     - history 1, history 2 (MX)
   * - C
     - ring 0, context (R0)
     - history 1, monitor (R90)
     - ring 1, history 0 (R270)
     - filter, history 2 (MX)

Each candidate ran the flow's floorplan and placement at 4 threads on the
frozen netlist (af71c2e with the candidate's macro script), then one global
route with the flow's layer adjustments and no clock tree, timed at the slow
corner with global-route parasitics and ideal clocks. r1's placement database
was judged by the same script for reference. Pictures: floorplan_fp2_a.png,
floorplan_fp2_b.png, floorplan_fp2_c.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 floorplan
     - A
     - B
     - C
   * - setup WNS (ns)
     - -2.136
     - -0.649
     - -0.566
     - -0.608
   * - setup TNS (ns)
     - -108.6
     - -20.4
     - -16.3
     - -14.8
   * - violating endpoints
     - 179
     - 66
     - 56
     - 52
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - wire length (m)
     - 6.47
     - 6.03
     - 5.89
     - 5.95
   * - Metal4 / Metal5 usage
     - 22.2% / 15.5%
     - 21.8% / 9.9%
     - 19.6% / 9.9%
     - 21.3% / 8.9%
   * - lane dump to discriminator (ns)
     - -1.139
     - +1.024
     - +1.260
     - +1.452
   * - lane to context SRAM (ns)
     - -0.818
     - +1.633
     - +1.764
     - +1.663
   * - discriminator to filter (ns)
     - +0.078
     - +0.086
     - +0.606
     - +0.272
   * - spoof monitor to filter (ns)
     - -0.104
     - +0.104
     - +0.009
     - +0.167

With every SRAM on an edge, the lane paths gain 2.2 to 2.6 ns and no path
between units misses. Every candidate's worst paths now lie inside the spoof
monitor, from ``factor_a`` or ``factor_b`` through its multiplier into
``factor_a`` and ``nis_q`` (32 endpoints at about -0.6 ns in every candidate
and in r1), and inside the discriminator and the filter. These are unit
paths that global-route repair takes on.

B is taken. It has the best worst slack and the shortest wire, the context
SRAM's pins face the lanes directly, and the lanes sit nearest the clock root
in the southwest corner, which shortens their trunks. C has a little less
TNS, but its lanes lie east of the core's centre, farthest from the root.
B leaves a southwest corner of 235 by 236 um for the clock root.

Not run on the candidates: the clock tree (the tree script of that commit
stopped with a Tcl domain error on all three new placements), repair at global
route, detailed routing.
