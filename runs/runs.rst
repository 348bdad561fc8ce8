Run table
=========

Every run is at the slow corner (1.08 V, 125 C) with 5% OCV derates and
220 ps setup uncertainty, ideal clocks unless the stage is a clock tree, and
the kit's nominal RC. Placement runs are the whole chip at ``LANES`` = 4 on
the 1,814.40 um core. The commit is the latest one when the run started. Runs p1
and p2 used flow scripts that were committed later, in ba8058d, and RTL that
matched the named commit in every unit on the worst path.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Design area (um²)
     - Record
   * - p1
     - 4511e9f
     - placement
     - -3.168
     - -414.8
     - not timed
     - not routed
     - not run
     - 1,808,776
     - placement_p1_p3
   * - p2
     - a240cda
     - placement
     - -0.553
     - -18.1
     - not timed
     - not routed
     - not run
     - 1,783,075
     - placement_p1_p3
   * - p3
     - ba8058d
     - placement, trial clock tree, global route congestion
     - -1.080
     - -43.7
     - not timed
     - 0 (20.4% usage)
     - not run
     - 1,808,733
     - placement_p1_p3
   * - p4
     - b819062
     - placement with setup repair
     - -0.098
     - -0.371
     - not timed
     - not routed
     - not run
     - 1,811,331
     - placement_p4_tree_t1
   * - t1
     - b819062
     - trial clock tree on p4, no repair after it
     - -1.601
     - -36.5
     - not timed
     - not routed
     - not run
     - not recorded
     - placement_p4_tree_t1
   * - p5
     - db71390
     - placement, signal layers Metal2 to Metal5, setup repair without rebuffering
     - -0.024
     - -0.100
     - not timed
     - not routed
     - not run
     - 1,810,654
     - placement_p5
   * - g1
     - bf4f76d
     - scan chains, tree, repair, global route with repair
     - -1.451
     - -65.0
     - +0.005 in shift at placement estimates
     - 0
     - not run
     - not recorded
     - routed_r1
   * - r1
     - e3f8782
     - frozen RTL, through detailed route, GDS and a whole sign-off (4d2aadf)
     - -1.612
     - -93.3
     - -0.450 (slow), -0.311 (fast)
     - 0
     - see record
     - 1,988,284 at global route
     - routed_r1
   * - fp1
     - e3f8782 with the context SRAM upright between the rings
     - global route
     - -0.306 after the tree
     - not recorded
     - not timed
     - 371, global route failed
     - not run
     - not recorded
     - routed_r1
   * - fp2a
     - af71c2e with candidate A's macro script, 4 threads
     - placement, global route without a tree or repair
     - -0.649
     - -20.4
     - not timed
     - 0
     - not run
     - 1,809,687 at placement
     - floorplan_fp2
   * - fp2b
     - af71c2e with candidate B's macro script, 4 threads
     - placement, global route without a tree or repair
     - -0.566
     - -16.3
     - not timed
     - 0
     - not run
     - 1,810,910 at placement
     - floorplan_fp2
   * - fp2c
     - af71c2e with candidate C's macro script, 4 threads
     - placement, global route without a tree or repair
     - -0.608
     - -14.8
     - not timed
     - 0
     - not run
     - 1,813,011 at placement
     - floorplan_fp2
   * - r2
     - 554131e to 38426fe (branch r2)
     - edge floorplan, new tree, per-corner ECO, GDS with gap fill, whole sign-off
     - -0.509
     - -2.675
     - +0.029
     - 0
     - 0
     - 1,909,031 at global route
     - routed_r2
   * - rc1
     - f8f779d to route, bd6b0b8 from the ECO on, by make from a clean checkout
     - release candidate: ECO on loaded repaired nets, always-on clock sized to its loads, whole sign-off, hand-off views
     - -0.206
     - -1.295
     - +0.020
     - 0
     - 0
     - 1,907,993 at global route
     - routed_rc1
   * - rc2
     - 7de8d38, by make from a clean checkout, signoff and handoff
     - release candidate: ECO setup margin 0.30 ns, whole sign-off, hand-off views
     - -0.016
     - -0.016
     - +0.025
     - 0
     - 0
     - 1,907,993 at global route
     - routed_rc2
   * - rc2-a
     - rc2's routed database as the ECO reads it, no repair
     - sign-off slack check before the ECO
     - -0.212
     - not recorded
     - -0.085
     - 0
     - not run
     - rc2's
     - routed_rc2
   * - rc2-b
     - 7de8d38 with the trunks' rule kept, 6 threads, on rc2's routed database
     - ECO, reroute, sign-off slack, clocks and electrical, clock and power scripts
     - +0.070
     - 0
     - +0.027
     - 0
     - not run
     - rc2's
     - routed_rc2
   * - rc2-c
     - rc2-b with the measured wire factor, 6 threads, on rc2's routed database
     - ECO, reroute, sign-off slack and clocks, clock script
     - +0.090
     - 0
     - +0.014
     - 0
     - not run
     - rc2's
     - routed_rc2
   * - rc2-d
     - 4cc13c7, 6 threads, on rc2's routed database
     - ECO, reroute, sign-off slack, clocks and electrical, clock and power scripts
     - +0.063
     - 0
     - -0.019
     - 0
     - not run
     - rc2's
     - routed_rc2
   * - rc2-e
     - 92c24a1, 6 threads, on rc2's routed database
     - ECO, reroute, sign-off slack, clocks and electrical, clock script
     - +0.069
     - 0
     - +0.013
     - 0
     - not run
     - rc2's
     - routed_rc2
   * - rc2-f
     - 9daa4f4, 6 threads, on rc2's routed database
     - ECO only: new buffers at SRAM outputs; stopped in the reroute, since the ECO's view read -0.052 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - rc2's
     - routed_rc2
   * - rc2-g
     - c063a02, 6 threads, on rc2's routed database
     - ECO, reroute, sign-off slack, clocks and electrical, clock and power scripts
     - +0.032
     - 0
     - +0.026
     - 0
     - not run
     - rc2's
     - routed_rc2
   * - rc3
     - 3a08cc5, by make from a clean checkout, signoff and handoff (release 1.0)
     - release run: whole sign-off (SIGNOFF OPEN), hand-off views, every project script
     - +0.032
     - 0
     - +0.026
     - 0
     - 0
     - 1,907,993 at global route
     - routed_rc3
   * - rc4
     - 4958fa5, by make, on rc2's build up to the routed database (byte-identical to rc3's)
     - ECO, reroute, final, GDS, whole sign-off (SIGNOFF OPEN), every project script
     - +0.032
     - 0
     - +0.026
     - 0
     - 0
     - rc2's
     - pending_rows
   * - rc4-a
     - 1ef9798, 6 threads, on rc4's repaired ECO database
     - ECO reroute with the antenna views; cut off in its first detailed route when the machine
       was replaced, no result
     - not run
     - not run
     - not run
     - not run
     - not run
     - rc2's
     - none
   * - rc5
     - d37b899, by make from a clean clone, 8 threads
     - first run of the whole flow with the 9.5 pF ``spi_miso`` load; cut off in detailed
       routing when the machine was replaced. Its synthesized netlist equalled rc3's, and
       global route read setup -0.037 ns (rc3 -0.079 ns)
     - -0.037 at global route
     - not kept
     - not run
     - not kept
     - not run
     - not kept
     - none
   * - rc6
     - 67ff39b, by make from a clean clone, signoff (release 1.1 candidate)
     - release candidate: whole sign-off (SIGNOFF FAIL: hold, one SRAM output's load, record),
       every project script; not released
     - +0.073
     - 0
     - -0.024
     - 0
     - 0
     - 1,244,430 cells at sign-off
     - routed_rc6
   * - rc6-a
     - 67ff39b, 6 threads, on rc6's repaired ECO database
     - ECO reroute with a 10% antenna margin in place of 2%, final, GDS: 140 nets and then 6
       over the limit, 232 diodes, 0 left; not signed off
     - not run
     - not run
     - not run
     - 0
     - not run
     - rc6's
     - routed_rc6
   * - rc6-b
     - 8e51f80 with runs/rc6b_eco_fix.tcl, 6 and 8 threads, on rc6's rerouted database
     - repair of the last hold and SRAM-output misses with its own extraction, then an
       incremental reroute; stopped, the router did not converge
     - +0.101 before the repair (own extraction)
     - not run
     - -0.019 before the repair (own extraction)
     - not run
     - 3,424 router violations when stopped
     - rc6's
     - routed_rc6
   * - rc6-c
     - 8e51f80, 8 threads, on rc6's rerouted database
     - one detailed-route iteration on the database read anew, with no edit
     - not run
     - not run
     - not run
     - not run
     - 3,269 router violations, 1,844 of them Metal1 spacing
     - rc6's
     - routed_rc6
   * - rc6-d
     - 9af4e8b with runs/rc6d_eco_fix.tcl, 7 threads, on rc6's rerouted database
     - rc6-b's repair with the router run to its end, antenna repair, final, GDS, sign-off
       slack, electrical, antenna and clocks: electrical passes, slack fails
     - -0.084
     - not kept
     - -0.021
     - 0
     - 0 router violations
     - rc6's
     - routed_rc6
   * - rp1
     - a1d40c1 (the five RTL repairs), by make from a clone, 10 threads, signoff
     - whole flow and sign-off, which fails on setup, one SRAM input's slew and six clock
       pins' slew, LVS, power and IR pass (DRC, gatesim, mutants, rtl and record not finished);
       every project script
     - -0.378
     - -0.801
     - +0.035
     - 0
     - 0 router violations; sign-off DRC not finished
     - 2,017,621 at global route
     - routed_rp1
   * - rp2
     - 8de0a40, by make in rp1's clone, 10 threads: rp1's databases to detailed routing,
       then ECO, ECO reroute with the new last repair, final, GDS
     - ECO to GDS, sign-off with ``--record`` at ``-j 10``, every project script;
       sign-off fails on one net's slew (electrical)
     - +0.017
     - 0
     - +0.028
     - 0
     - 0 router violations; sign-off DRC clean
     - rp1's to detailed routing
     - routed_rp2
   * - rp3
     - b2f5f6c, moved to d8e9d2b during placement, by make from an empty build, 12 threads
     - synthesis to GDS, sign-off with ``--record`` at ``-j 12``, every project script;
       sign-off ends SIGNOFF OPEN (size and routing on their rows)
     - +0.065
     - 0
     - +0.049
     - 0
     - 0 router violations; sign-off DRC clean
     - 2,015,696 at global route
     - routed_rp3
