Clock power of r1 by group
==========================

r1's final database was measured at the typical corner with its extracted
parasitics. The activity is the gate-level simulation of the bench's four
40,000-cycle windows, the same activity that gave r1's power figures. The
standard-cell totals are unchanged: 38.89 mW at full load, 16.75 mW with six
channels (43.1%, limit 40%), 22.58 mW spread and 9.00 mW idle (23.1%, limit
15%). The run was::

    POWER_THREADS=2 python3 scripts/power_windows.py --odb <r1>/6_final.odb \
      --spef <r1>/spef/typ.spef --activity RUN=<r1 activity>/RUN.saif \
      --window RUN=FROM:TO ...

with each window's activity and bounds taken from r1's own power run, so the
gate-level simulation was not repeated.

Groups
------

The power report walks the clock network from each clock's source through
pads, buffers, inverters, test clock multiplexers and clock gates, and enters
a cell only where the clock reaches its output. A buffer whose input net has
the trunk routing rule is a trunk buffer. The root is every buffer above the
first trunk buffer or the first clock gate of a path, and the rest are local
trees. Delay cells and the tree builder's load inverters count where they sit. A
cell's power is its internal, switching and leakage power, so the wire and
pin load of each net is counted at its driver. A register counts only the
internal power of its clock pin, found as the register's internal power with
every other pin held still at its own duty. An SRAM counts its internal
power.

.. list-table:: Clock power by group (mW)
   :header-rows: 1

   * - Group
     - Full load
     - Six channels
     - Spread
     - Idle
   * - Pad and root
     - 1.284
     - 1.284
     - 1.287
     - 1.291
   * - Trunks
     - 2.826
     - 2.152
     - 2.619
     - 1.829
   * - Local trees
     - 19.086
     - 7.748
     - 12.302
     - 3.820
   * - Clock gates
     - 0.556
     - 0.255
     - 0.424
     - 0.139
   * - Register clock pins
     - 5.438
     - 2.598
     - 3.292
     - 1.684
   * - SRAM clock pins
     - 0.125
     - 0.027
     - 0.024
     - 0.000
   * - Total
     - 29.315
     - 14.063
     - 19.948
     - 8.763

The clock network holds 12,040 cells and sinks: 3 clock pads, 2,690
``sg13g2_buf_16``, 94 ``sg13g2_buf_8``, 853 ``sg13g2_dlygate4sd1_1``, 364 load
inverters of the tree builder, the ``spi_sck`` falling-edge inverter, 3 test
clock multiplexers, 273 clock gates, 7,751 registers and 8
SRAMs. Of the 2,690 large buffers only 143 are on trunks. A ``buf_16`` of
the clock network drives 39 fF at the median, about eight register clock
pins.

Idle window
-----------

Every root gate of ``clk_core`` is off for the whole window and no SRAM is
selected. The clock power that remains is on the always-on branch, in the
root, and in the ``spi_sck`` and ``fe_clk`` domains::

    branch, mW                                 root  trunk   tree  gates  flops  total  flops clocked
    clock_always_on_uregs_head_cell           0.033  0.145  1.323  0.014  0.638  2.154    259     109
    clock_always_on_uspoof_head_cell          0.035  0.097  0.700  0.000  0.564  1.397     96      96
    clock_always_on_utime_head_cell           0.035  0.139  0.534  0.023  0.082  0.814    465      54
    clk_core root                             0.808  0.000  0.000  0.000  0.000  0.808      0       0
    clock_always_on_ucapture_head_cell        0.033  0.180  0.197  0.002  0.058  0.470     34      10
    clock_always_on_core_head_cell            0.031  0.128  0.143  0.000  0.141  0.443     24      24
    clock_always_on_uclockcontrol_head_cell   0.032  0.076  0.257  0.000  0.070  0.436     12      12
    clock_always_on_uspi_head_cell            0.033  0.131  0.243  0.004  0.018  0.430     85      85
    clock_always_on_udisc_head_cell           0.033  0.099  0.166  0.049  0.000  0.347    144       0
    clock_always_on_unav_head_cell            0.032  0.128  0.069  0.000  0.012  0.241      2       2
    clock_always_on_genlane0ulane_head_cell   0.031  0.194  0.000  0.002  0.000  0.227     25       0

The three other lanes' always-on branches take 0.19 to 0.20 mW each, and
``spi_sck`` and ``fe_clk`` take 0.117 and 0.040 mW.

.. list-table:: What still takes power in the idle window
   :header-rows: 1

   * - Item
     - Idle (mW)
     - Cause
   * - 96 register flags (``ch_en_prev``, ``enable_rise``, ``disable_fall``,
       ``late_q``) on the always-on clock
     - 0.57 at the clock pins, most of the branch's 1.32 of tree
     - Design. They were written every cycle, so synthesis had no enable to
       gate them by.
   * - 96 spoof monitor flags (``drop_q``, ``pending_q``, ``fresh_q``,
       ``since_q``)
     - 0.56 at the clock pins, 0.70 of tree
     - Design. The per-channel hold terms of the update gave each flag an
       enable of its own, one or two flops wide, under the three-flop minimum
       of the clock gates, so every flag was left on a multiplexer enable.
   * - 24 ``nav_hold`` flops in the core
     - 0.14 at the clock pins, 0.14 of tree, 0.13 of trunk
     - Design. Written every cycle.
   * - 170 delay cells in the root
     - 0.75
     - Layout. The root is balanced by delay chains of 1 to 10 cells ahead of
       every head and root gate. The 84 cells ahead of root gates run while
       their gate is off.
   * - Always-on trunks and trees to the lanes, discriminator, filter and
       capture
     - 1.41 for lanes, discriminator and filter, 0.47 for capture
     - Layout. The lanes' and the discriminator's always-on flops
       (``passed_block``, ``count_q``) are all behind register gates at the
       unit, so the trunk and the tree down to those gates run while no flop
       below them is clocked. The filter's branch serves two ungated
       ``long_wait`` flops, and capture's serves ten synchronizer and pointer
       flops besides its gated ``block_count``.
   * - Time counter
     - 0.81
     - Design, as planned. The 12 low bits and 6 control flops run every
       cycle, and the tree runs down to the gates of the other 447 flops.
   * - Synchronizers, root enable flops and clock control
     - 0.44 (clock control branch) and 0.20 (root enable flops)
     - Design, as planned.
   * - SPI
     - 0.43 on ``clk_core``, 0.12 on ``spi_sck``
     - Bench. The idle window reads three registers 40 times, which the idle
       state includes.
   * - ``fe_clk`` with capture stopped
     - 0.040
     - Bench, as defined. The gate of the ``fe_clk`` domain is off, and only
       the pad, the test clock multiplexer, the buffers ahead of the gate
       and seven synchronizer and reset flops run.

Fixes
-----

The three design causes are changed in the RTL, each without changing what
the flops hold in any cycle. The register flags update only when the channel
enables differ from their last value or an edge flag is set, and ``late_q``
only when a late flag is set or an edge is seen. ``nav_hold`` updates only
while a channel is enabled or held. The spoof flags are written as vector
logic without per-channel hold terms under their existing update condition.
A synthesis of ``bz_spoof`` and ``bz_regs`` alone, with the flow's clock
gate step, puts every spoof flag and register flag that it keeps behind a
clock gate, where the same synthesis of the frozen RTL left the spoof flags
ungated. A synthesis of ``barbizon_core`` up to that step gates the register
flags, the spoof flags and ``nav_hold`` as well.
The bench passes with all three changes (15 of 15 items), and so do the
spoof monitor's unit test and the host unit tests ``tb_host`` and ``tb_time``.

The saving is estimated on r1's tree, since no netlist has been built with
the fixes. The clock pins give 1.27 mW in idle and 1.13 mW at full load, where
``nav_hold`` stays clocked. The tree is scaled by the share of each branch's
directly clocked sinks that moves behind a gate, another 1.94 mW in idle and
1.80 mW at full load, which depends on how the tree builder regroups the flops.
The range in the last row adds the two savings at its low end, and at its high
end counts the resized buffers of the trees that the fixes stop only once.

.. list-table:: Ratios, estimated
   :header-rows: 1

   * - Case
     - Idle
     - Six channels
   * - r1, measured
     - 23.1%
     - 43.1%
   * - RTL fixes, clock pins only
     - 20.5%
     - 41.4%
   * - RTL fixes with the tree scaled
     - 16.1%
     - 38.4%
   * - right-sized tree alone
     - 22.5%
     - 42.9%
   * - RTL fixes and right-sized tree
     - 14 to 17%
     - 37 to 39%

Right-sized tree
----------------

In the estimate, a buffer off the trunks is the smallest of ``buf_2`` to
``buf_16`` that carries at most 12.5 fF per unit of drive, which nine in ten
of r1's ``buf_8`` clock buffers already meet. Its internal power scales with
its input capacitance, and its driver's switching power with the change of
that capacitance. 2,227 of the 2,547 ``buf_16`` off the trunks become smaller,
which saves 6.98 mW at full load, 3.06 mW with six channels and 1.82 mW in
idle. Because the tree's share is larger at full load, the ratios hardly move
(22.5% and 42.9%). A smaller tree is worth its power, but it does not meet the
ratio limits alone.

With the RTL fixes and the smaller tree, idle is then held up by the root
delay cells (0.75 mW), the always-on trunks (1.83 mW), the always-on trees to
gates that stay off, and the time counter and SPI. Two changes in the tree
flow are left to consider. The balancing delay of a gated branch can be placed
after its root gate, so that it stops with the gate (up to 0.37 mW). A
register gate that holds every always-on flop of a unit can be placed in the
root cluster ahead of that unit's trunk, as a root gate is (about 1.2 mW for
the lanes and the discriminator).

Not run
-------

No netlist, tree or power figure was built with the fixes. The estimates above
use r1's tree and activity. The gate-level idle window was not simulated
again, and ``gated_flops.py`` was not run on a new synthesis, since the
syntheses above stop at the clock gate step.
