Release candidate rc2 and the ECO runs on its routed database
=============================================================

rc2 is the whole flow by make from a clean checkout of 7de8d38, with build/ a
link to an empty folder under /var/cache, at 8 threads: ``make signoff`` and
then ``make handoff``, with no change to the checkout between them. It started
at 21:55 and ended at 01:48 (3 h 51 min for ``make signoff``, 2 min for
``make handoff``). 7de8d38 differs from rc1's flow only in the ECO's setup
margin (0.30 ns in place of 0.05 ns). Up to global routing every figure equals
rc1's.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Other
   * - synthesis
     -
     -
     - 64,145 logic cells, 57 s
   * - placement
     - 0
     - 0
     - 55% utilization, 1,813,717 um², 619 s
   * - tree, at placement
     - -0.936
     - -16.1
     - 277 s
   * - repair after the tree, func
     - -0.101
     - -0.128
     - 198 s
   * - hold in shift
     -
     -
     - worst hold +0.009 ns, 37 s
   * - global route, before and after repair
     - -0.742, then -0.079
     - -24.8, then -0.492
     - 499 s, 58% utilization
   * - detailed route
     -
     -
     - 3,410 s, 0 violations, 0 antenna violations
   * - routed, extracted per corner, before the ECO
     - -0.187
     - -1.622
     - hold -0.148 slow, -0.102 typical, -0.090 fast
   * - ECO, after legalisation (the stage's own view)
     - +0.159
     - 0
     - hold +0.169, +0.115, +0.059; 286 s, then 2,259 s of reroute

ECO lines of rc2::

    always-on clock: 477 cells, 323 buffers resized, 3 steps back up,
      4 delay cells removed, 20 buffers back to their routed size
    unloaded buffers removed: 3
    nets without extracted parasitics, loaded by their length: 1436
    sram input drivers made larger: 8
    ties moved beside their loads: 1531
    nets rerouted: 9867

Sign-off of rc2
---------------

``make signoff`` ran ``signoff run signoff/barbizon.toml -D build=build/flow
-j 8`` (signoff 1.6d): SIGNOFF FAIL, 25 checks passed. Slack, electrical and
routing were open on their pending rows; record failed because setup slack
moved from rc1's -0.206 ns. lock was not applicable, since a clean checkout has
no locked copy beside it. A run with ``--only slack --record`` then renewed
the setup and hold figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - rc1
     - rc2
   * - setup, func slow
     - -0.206 ns, 20 endpoints
     - -0.016 ns, 1 of 16,485 endpoints: ``passed_block[21]`` of lane 0 to
       the enable of the filter's register gate ``u_nav/_47277__copy1``,
       through ``fanout31262``, a ``sg13g2_buf_4`` that the ECO added and
       routing loaded with 302.5 fF (runs/rc2_worst_paths.txt)
   * - hold, every mode and corner
     - +0.020 ns
     - +0.025 ns (fast), +0.030 ns (slow)
   * - electrical
     - spi_miso pad only
     - spi_miso pad (10.25 pF against 10 pF), and the slew of history 0's
       ``A_DIN[42]`` (0.899 ns against 0.595 ns) and history 1's
       ``A_DIN[23]`` (0.615 ns) at the slow corner. ``A_DIN[42]`` is driven
       by ``wire31273``, a ``sg13g2_buf_1`` that repair put 475 um from the
       pin
   * - clocks
     - pass
     - pass, clock slew 75.6 ps at typical, port skew 0.466 ns
   * - power, IR, DRC, LVS, antenna, gatesim, equiv, rtl, mutants, coverage,
       bench, crossings, exceptions
     - pass
     - pass; power 29.15 mW, IR 0.160% of VDD (1.93 mV), 0 DRC violations
   * - routing top_layer
     - open (``tool:`` row)
     - open, same result with signoff 1.6d

Project scripts on rc2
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
     - fails: insertion 3.068 to 3.545 ns at the slow corner against 3.5 ns,
       latest ``u_time/rate_q[25]``; skew 0.477 ns; typical 1.938 to
       2.185 ns
   * - scripts/power_windows.py
     - fails on idle: full load 29.37 mW, six channels 10.81 mW (36.8%),
       idle 4.49 mW (15.3%, limit 15%), spread six channels 59.0%
   * - scripts/check_floorplan.py, scripts/cell_count.py,
       scripts/gated_flops.py
     - pass; 64,145 logic cells; 98.1% of 7,751 flops gated

``make handoff`` built every view into build/handoff.

Where the ECO's view and sign-off part
--------------------------------------

Run rc2-a gave sign-off's timing check the routed database as the ECO reads it
before repair (names made bracket-free, nothing else changed): setup
-0.212 ns and hold -0.150, -0.102 and -0.085 ns at the slow, typical and fast
corners. The ECO's own extraction read -0.187, -0.148, -0.102 and -0.090 ns on
the same database, so the project's extraction and sign-off's agree within
25 ps, and the gap after the ECO comes from the ECO itself.

Two causes were found:

* **Repaired nets carry more wire than their half-perimeter.**
  scripts/wire_factor.tcl compared the extracted slow-corner wire capacitance
  of rc2's routed nets with the half-perimeter estimate that the ECO gives a
  repaired net (35,427 nets over 20 um):

  .. list-table::
     :header-rows: 1

     * - Pins
       - Nets
       - 50th
       - 75th
       - 90th percentile
     * - 2
       - 10,523
       - 1.06
       - 1.21
       - 1.36
     * - 3
       - 8,983
       - 1.09
       - 1.22
       - 1.35
     * - 4
       - 5,090
       - 1.16
       - 1.29
       - 1.43
     * - 5
       - 2,670
       - 1.21
       - 1.34
       - 1.49
     * - 6
       - 1,803
       - 1.27
       - 1.43
       - 1.58
     * - 7
       - 1,358
       - 1.31
       - 1.47
       - 1.66
     * - 8
       - 1,650
       - 1.36
       - 1.55
       - 1.73
     * - 9 or more
       - 3,350
       - 1.41
       - 1.59
       - 1.76

  The repair buffers that end the worst paths drive eight or more pins, where
  the estimate was short by 40 to 60%.

* **The trunks lost their double-width rule.** The ECO took the rule off the
  clock trunks and the reroute laid them at the default width, which made the
  clock later at some ends than the ECO had timed it: rc1 and rc2 missed
  insertion by 38 and 45 ps on the time counter's branch.

ECO runs on rc2's routed database
---------------------------------

Each run copied rc2's ``5_route.odb`` and ran the ECO, its reroute and the
final stage from a checkout of the named commit at 6 threads, then sign-off's
slack, clocks and electrical checks and scripts/clock_tree.sh.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Setup
     - Hold
     - Electrical
     - Insertion
     - Idle
   * - rc2
     - 7de8d38: margin 0.30 ns
     - -0.016 ns
     - +0.025 ns
     - spi_miso, two SRAM pins
     - 3.545 ns
     - 15.3%
   * - rc2-b
     - rc2's, with the trunks' rule kept
     - +0.070 ns
     - +0.027 ns
     - spi_miso, ``A_DIN[42]`` of history 0 at 0.761 ns
     - 3.462 ns, skew 0.445 ns
     - 14.91% (4.31 of 28.93 mW); six channels 36.5%
   * - rc2-c
     - rc2-b with the measured wire factor (75th percentile)
     - +0.090 ns
     - +0.014 ns
     - not run
     - 3.469 ns, skew 0.469 ns
     - not run
   * - rc2-d
     - 4cc13c7 (main): rc2-c with SRAM input drivers made larger from
       0.35 ns
     - +0.063 ns
     - -0.019 ns at one endpoint: the filter SRAM's ``A_DIN[12]``, whose
       driver the SRAM step made faster after the hold repair had run
     - spi_miso; history 0's ``A_DIN[42]`` still at 0.745 ns; history 1's
       ``A_DOUT[48]`` at 67.8 fF against 64 fF
     - 3.467 ns, skew 0.469 ns
     - 14.92% (4.31 of 28.93 mW); six channels 36.5%
   * - rc2-e
     - 92c24a1 (main after it): rc2-d with the SRAM drivers sized ahead of
       the hold repair
     - +0.069 ns
     - +0.013 ns
     - spi_miso; history 0's ``A_DIN[42]`` at 0.893 ns; history 1's
       ``A_DOUT[48]`` at 67.9 fF against 64 fF
     - 3.470 ns, skew 0.461 ns
     - not run
   * - rc2-f
     - 9daa4f4: rc2-e with repaired nets inside generate blocks loaded, and
       a new buffer at each SRAM output above 80% of its 64 fF limit
     - stopped in the reroute: the ECO's view read -0.052 ns after
       legalisation (see below)
     - not run
     - not run
     - not run
     - not run
   * - rc2-g
     - c063a02: rc2-f with the SRAM output's one load buffer moved to the
       pin in place of a new buffer (the ECO of the release run)
     - +0.032 ns: ``u_spoof/done_q`` to the filter's
       ``g_operands[1].c_source[3]``
     - +0.026 ns (fast)
     - spi_miso only
     - 3.458 ns, skew 0.466 ns
     - 14.92% (4.32 of 28.93 mW); six channels 36.46%, spread 58.6%

With the trunks on their rule, rc2-b's clock network counts 0.52 mW in pad and
root and 4.32 mW in trunks at full load, where rc2, whose trunks had no rule
left to mark them, counts all 2.61 mW of its pad, root and trunks as root; the
power report tells a trunk buffer by the rule on its input net. Idle fell from
4.49 to 4.31 mW and full load from 29.37 to 28.93 mW.

In rc2-d the SRAM step made 125 drivers larger, but not ``wire31273``, the
``sg13g2_buf_1`` that drives history 0's ``A_DIN[42]`` from 475 um away: in
the ECO's view, rebuilt from rc2-d's repaired database, that pin reads
0.072 ns of slew, so its net carries neither its extracted wire nor an
estimate there. The hold miss is the SRAM step's own: it runs after the hold
repair, and in 92c24a1 the hold repair follows it instead: run rc2-e met setup
and hold in both modes at every corner, and clocks, leaving electrical open.

The net without a wire: the timer's report of unannotated pins gives each name
as the database holds it, with the brackets of generate blocks escaped
(``u_core/gen_hist\[0\].u_hist/wire31273/X``). The ECO took the escapes off
before looking the instance up, so on rc2-e's repaired database none of the
7,241 of 8,649 unannotated drivers with an escaped name was found (2,819 of
them inside ``gen_lane`` and ``gen_hist``, most of the rest unconnected
``Q_N`` pins of register bits), and their nets kept neither a wire nor an
estimate. With the names kept
(9daa4f4) every driver is found, and the ECO loaded 2,727 nets by their length
where it had loaded 1,500.

History 1's ``A_DOUT[48]`` drives one ``sg13g2_buf_4`` 260 um away, through
60.8 fF of routed wire: 64.4 fF in the ECO's view and 67.9 fF at sign-off
after the reroute, against the macro's 64 fF. repair_design does not buffer a
net that a macro drives. rc2-f put a new ``sg13g2_buf_4`` beside each SRAM
output over 80% of the limit (17 pins); the timer kept the old wire's reduced
parasitics on the SRAM pin, repair_design then saw a false violation and put
an ``sg13g2_buf_1`` between pin and buffer, and the ECO's view fell to
-0.052 ns on history 0's ``A_DOUT[18]``. rc2-f was stopped in its reroute.
c063a02 moves the one load buffer of such a pin beside it instead, made at
least a ``sg13g2_buf_4`` (15 pins; two ring SRAM outputs with several loads
stay as they are, at 59.7 and 58.1 fF in the ECO's view). In rc2-g every
SRAM pin passed, and electrical is open on the spi_miso pad alone. Setup fell
from rc2-e's +0.069 to +0.032 ns on a path that meets no SRAM; hold rose
from +0.013 to +0.026 ns.

These are side runs on a database from a make run, not make runs themselves:
none of them is a sign-off of the chip.
