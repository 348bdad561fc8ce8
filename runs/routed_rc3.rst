Release run rc3 (release 1.0)
=============================

rc3 is the whole flow by make from a clean checkout of 3a08cc5, with build/ a
link to an empty folder under /var/cache, at 8 threads: ``make signoff`` and
then ``make handoff``, with no change to the checkout between them. It started
at 04:28 and ended at 08:37 (4 h 07 min for ``make signoff``, 1 min 49 s for
``make handoff``), beside side runs on the same machine. 3a08cc5 differs from
rc2's flow only in the ECO stage (runs/routed_rc2.rst, runs rc2-b to rc2-g)
and in signoff/pending. Up to detailed routing every report equals rc2's, and
the routed database ``5_route.odb`` is byte for byte rc2's.

Stage times (s): synthesis 70, floorplan 28, placement 602, tree 279, repair
after the tree 215, hold in shift 36, global route 508, detailed route 3,933,
ECO 299, ECO reroute 4,216, final 4, GDS 199.

ECO lines of rc3, equal to those of side run rc2-g::

    before repair, func: setup -0.187 ns, hold -0.148 / -0.102 / -0.090 ns
    always-on clock: 477 cells, 323 buffers resized, 3 steps back up,
      4 delay cells removed, 20 buffers back to their routed size
    unloaded buffers removed: 3
    sram output loads moved to their pins: 15; left: ring 0 B_DOUT[21],
      ring 1 B_DOUT[12]
    sram input drivers made larger: 126
    nets without extracted parasitics, loaded by their length: 2727
    ties moved beside their loads: 1531
    after legalisation, func: setup +0.159 ns, hold +0.169 / +0.137 / +0.074 ns
    nets rerouted: 9198

Sign-off of rc3
---------------

``make signoff`` ran ``signoff run signoff/barbizon.toml -D build=build/flow
-j 8`` (signoff 1.6d): **SIGNOFF OPEN**, 27 checks passed, electrical and
routing open on their rows of signoff/pending, and lock, frozen, rebuilt,
levels and faults not applicable (a clean checkout has no locked copy beside
it). record passed against rc2's figures; a run with ``--only
slack,clocks,electrical --record`` on rc3's database then renewed the setup
and hold figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - rc2
     - rc3
   * - setup, every mode and corner
     - -0.016 ns, 1 endpoint
     - +0.032 ns, ``u_spoof/done_q`` to the filter's
       ``g_operands[1].c_source[3]`` (runs/rc3_worst_paths.txt)
   * - hold, every mode and corner
     - +0.025 ns
     - +0.026 ns (fast corner, ring 1's ``A_ADDR[5]``)
   * - electrical
     - spi_miso pad, two SRAM input slews
     - spi_miso pad only (10.25 pF against 10 pF), on its pending row
   * - clocks
     - pass
     - pass, clock slew 74.4 ps at typical, port skew 0.484 ns
   * - routing top_layer
     - open (``tool:`` row)
     - open, same result with signoff 1.6d
   * - power, IR, DRC, LVS, antenna, gatesim, equiv, rtl, mutants, coverage,
       bench, crossings, exceptions, the rest
     - pass
     - pass; power 28.71 mW, IR 0.154% (1.84 mV), 0 DRC and 0 router
       violations, 64,146 logic cells, 98.7% lines and 98.3% branches

Project scripts on rc3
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
     - pass: insertion 2.992 to 3.458 ns at the slow corner (limit 3.5 ns),
       skew 0.466 ns; typical 1.900 to 2.155 ns, skew 0.255 ns
   * - scripts/power_windows.py
     - pass: full load 28.93 mW, six channels 10.55 mW (36.46%), idle
       4.32 mW (14.92%), spread six channels 58.6%
   * - scripts/check_floorplan.py, scripts/cell_count.py,
       scripts/gated_flops.py
     - pass; 64,145 logic cells; 98.1% of 7,751 flops gated

``make handoff`` built every view into build/handoff.

The layout picture is runs/route_rc3.png, written from rc3's final database by
flow/image.tcl and flow/image.py.
