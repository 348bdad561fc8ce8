Run rp1: the repaired RTL laid out
==================================

rp1 is the whole flow by make from a clone of a1d40c1, the RTL of the five
repairs (README, Repairs since release 1.0) with the flow and constraints of
main, with build/ a link to an empty folder under /var/cache, at 10 threads:
``make signoff FLOW_THREADS=10``. The flow's stages ran from 13:05 to 16:42
(3 h 37 min); the sign-off command then ran from make as usual, and the
project's scripts beside it from a script of the same commands. The later
commits on main change documents, tests and records only, so rp1 is the
layout of main's RTL and flow.

Its sign-off fails. Of the checks that the sign-off command (signoff 1.6d,
``-j 8``) had judged when the run was stopped, 19 pass, size and
routing are open on their rows, and three fail: setup misses by 0.378 ns on
the filter SRAM's read into the register that the host repair added, one SRAM
input's slew and six clock pins' slew miss. DRC, the gate-level
simulation, mutants, the RTL comparison and the record were still running
and did not finish, so the run has no verdict line. Of
the project's scripts, the clock tree script fails on insertion (3.576 ns
against 3.5 ns); idle and six-channel power pass.

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Note
   * - synthesis
     -
     -
     - 67,307 logic cells (64,145 before the repairs), 8,754 scan flops, 62 s
   * - floorplan
     -
     -
     - 1,119,993 um² of cells in the frozen 1,814.40 um core, 54.8%, 27 s
   * - placement
     - +0.061
     - 0
     - 1,911,947 um², 58% with buffers, 633 s
   * - repair after the tree, func
     - -0.492
     - -1.486
     - 303 s for the tree and 203 s for the repair
   * - hold in shift
     -
     -
     - worst hold +0.023 ns, 45 s
   * - global route, before and after repair
     - -0.864, then -0.117
     - -27.6, then -0.667
     - 1,548 s; 100 congestion iterations and more, then no overflow
   * - detailed route
     -
     -
     - 0 violations, 44 then 3 antenna nets repaired with 54 and 5 diodes,
       4,167 s
   * - ECO
     - -0.293 before repair, +0.007 after legalisation (own view)
     - -1.291, then 0
     - hold +0.085 ns fast after legalisation, 10,184 nets rerouted, 316 s
   * - ECO reroute, antenna repair and the last repair
     - -0.284 on its own extraction
     - 
     - hold +0.036 ns fast; 105 then 2 antenna nets, 139 and 2 diodes;
       two SRAM outputs buffered; 5,367 s
   * - final, GDS
     -
     -
     - 8 s and 299 s

ECO lines (``reports/eco.rpt``)::

    before repair, func: setup -0.293 ns, hold -0.143 / -0.095 / -0.093 ns
    always-on clock: 469 cells, 296 buffers resized, 1 steps back up,
      8 delay cells removed, 19 buffers back to their routed size
    unloaded buffers removed: 3
    sram output loads moved to their pins: 13; left: history 2 A_DOUT[40],
      ring 0 B_DOUT[19], B_DOUT[20], B_DOUT[23], ring 1 B_DOUT[6], B_DOUT[10]
    sram input drivers made larger: 123
    nets without extracted parasitics, loaded by their length: 3256
    ties moved beside their loads: 1534
    after legalisation, func: setup +0.007 ns, hold +0.177 / +0.137 / +0.085 ns
    nets rerouted: 10184

The last repair, in the reroute's own session on its own extraction
(``reports/eco_fix.rpt``)::

    before, on the rerouted database
      slow   setup   -0.284  hold    0.109
      typ    setup    2.702  hold    0.084
      fast   setup    4.318  hold    0.036
    sram outputs buffered: 2
      u_core/u_nav/u_sram.u_macro/A_DOUT[23] 85.2 fF against 64.0
      u_core/u_ring1/u_macro/B_DOUT[10] 70.3 fF against 64.0
    hold endpoints delayed: 0
    hold endpoints left: 0
    nets rerouted: 4
    antenna violations after the reroute: 0

The router took the four changed nets alone: 97 violations in its first
iteration and none after, where the database read anew in side run rc6-d had
every net re-laid. This is the first run of that repair inside the flow.

Setup
-----

The ECO stage reached only +0.007 ns in its own view, against +0.149 ns on
rc6, and the reroute's extraction read -0.284 ns. Before the ECO's repair the
worst endpoints were the context SRAM's ``A_DIN[16]`` (-0.293 ns), the filter
SRAM's ``A_DIN[39]``, ``[38]``, ``[18]``, ``[36]`` and others (-0.190 to
-0.005 ns) and the filter's host read register ``host_filt_rdata`` (-0.101 to
-0.002 ns). The filter SRAM's data inputs now pass the multiplexer that the
host repair added for the copies of held parameter words, and the path read
at ``A_DIN[39]`` runs from the spoof monitor's ``done_q`` through the
filter's control, a chain of four buffers (two ``buf_1``) and two
``sg13g2_dlygate4sd3_1`` hold cells of 0.68 and 0.62 ns in series before the
pin, while the filter SRAM's clock arrives through eight delay cells of its
trunk. ``host_filt_rdata`` is the new register that takes a parameter word
from the SRAM's output for the copy. Those are the paths that the repairs
lengthened; the hold cells on them come from the SRAM's hold at the fast
corner against its late clock.

Sign-off of rp1
---------------

``make signoff`` ran ``signoff run signoff/barbizon.toml -D build=build/flow
-j 8``. The checks that finished, in the order the command reported them:

.. list-table::
   :header-rows: 1

   * - Check
     - rp1
     - rc6
   * - slack
     - **fails**: setup -0.378 ns in func at the slow corner, 11 of 18,540
       endpoints, -0.801 ns in all (runs/rp1_worst_paths.txt); hold met,
       +0.035 ns at the fast corner (the context SRAM's ``A_DIN[1]``),
       +0.085 ns typical, +0.103 ns slow; shift setup +3.553 ns
     - setup +0.073 ns, hold -0.024 ns
   * - electrical
     - **fails**: history 1's ``A_DIN[13]`` slew 0.672 ns against 0.595 ns in
       both modes at the slow corner; every SRAM output within 64 fF
     - ring 0's ``B_DOUT[23]`` at 66.37 fF
   * - clocks
     - **fails**: clock slew 187.5 ps at typical against 150 ps, at six pins
       of the filter (``measurement_word[7]``), both modes
     - passes, 93.4 ps
   * - size
     - open on ``barbizon:size:cells``: 67,308 cells against 46,500
     - passed the limits of its time
   * - routing
     - open on its ``tool:`` row
     - the same
   * - lock, design, bench, structure, parasitics, placement, corners,
       crossings, antenna, equiv, grid, constrained, exceptions, sdc, coverage
     - pass; coverage 98.3% of lines and 98.0% of branches
     - pass
   * - lvs, power, macros, ir
     - pass; IR 0.17% (1.98 mV) on VSS and 0.15% (1.76 mV) on VDD
     - pass; IR 0.173%
   * - drc, gatesim, mutants, rtl, record
     - not finished
     - pass but record (476 excepted endpoints against 474)

The eleven setup endpoints: the filter SRAM's ``A_DOUT[23]`` into
``posted_data[23]`` (-0.378 ns), ``host_filt_rdata[23]`` (-0.098 ns),
``read_data[71]`` and ``[119]``; ``host_filt_rdata[30]``, ``[24]`` and
``[12]`` from their SRAM outputs; the filter SRAM's ``A_DIN[7]`` and
``A_DIN[5]`` from the SPI slave's ``addr_q[15]`` (-0.116 and -0.045 ns); one
MAC operand register of the filter (-0.083 ns) and one measurement word from
the discriminator (-0.022 ns). The worst path reaches the SRAM's clock pin at
3.414 ns, takes 5.608 ns of access time, and then passes the buffer that the
last repair put at ``A_DOUT[23]`` (0.234 ns), two more buffers and a
multiplexer into a register whose clock arrives at 2.907 ns.

Project scripts on rp1
----------------------

The scripts of ``make signoff`` ran beside the sign-off command from a script
of the same commands, on the final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - tests/fourstate/run.sh
     - pass (10,500 strobes, 0 errors)
   * - scripts/scan_shift.py
     - pass, four chains of 2,188 to 2,189 flops
   * - scripts/clock_tree.sh --extract
     - **fails**: insertion 3.060 to 3.576 ns at the slow corner (limit
       3.5 ns, latest ``u_clock_control/restart_state[3]``), skew 0.517 ns;
       typical 1.958 to 2.244 ns, skew 0.286 ns
   * - scripts/power_windows.py
     - full load 30.38 mW; idle 4.21 mW (13.85%, limit 15%); six channels on
       lane 0 10.78 mW (35.50%, limit 40%); six spread over all lanes
       18.27 mW (60.15%), open on its row ``power_windows.spread``
   * - scripts/check_floorplan.py, scripts/pad_loads.py,
       scripts/gated_flops.py
     - pass; 55.2% of the core in cells and SRAMs placed; 0 of 48 pad loads
       beyond their tables; 98.3% of 8,754 flops gated
   * - scripts/cell_count.py
     - open on its row: 67,307 logic cells against 31,000 (ceiling 46,500)

Idle power fell from rc6's 15.38% to 13.85%, because full load rose by the
lanes' new registers (30.38 mW against 29.43) while idle stayed near 4.2 mW;
insertion rose to 3.576 ns at the clock control's restart state flops on the
always-on branch.

What the next run needs
-----------------------

* Setup on the filter SRAM's data inputs and the host read register: the two
  hold cells in series on the ``A_DIN`` paths take 1.3 ns, which the tree
  sets by delaying the filter SRAM's clock through eight delay cells. A
  repair of those paths after the reroute, in its own session as the hold
  repair now runs, or less latency on that SRAM's clock so that the hold cells
  are not needed.
* The record renewed with the repaired design's figures once the rest of the
  sign-off passes.
