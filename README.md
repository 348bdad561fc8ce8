# Barbizon-VTL

Barbizon-VTL is the baseband of a GNSS timing receiver in IHP SG13G2. It
correlates 2-bit I/Q samples of the GPS L1 C/A signal from an external front
end on four time-shared correlator lanes (24 channels), closes every tracking
loop through one 8-state navigation filter (vector tracking), tests each
channel's innovations for spoofing, and drives a 1PPS output. It is one flat
chip of eight SRAMs and 64,145 standard cells in a 48-pad ring, clocked at
136 MHz. The requirements ask for about 31,000 cells, which the design misses
(Targets).

![Routed layout of release 1.0, run rc3](runs/route_rc3.png)

**The chip is not signed off.** The latest release is 1.0, tagged `v1.0` at
3a08cc5; release 1.1 is not released (next section). Every figure of the
Targets table comes from release 1.0's run, rc3: `make signoff` and then
`make handoff` from a clean checkout of 3a08cc5 at 8 threads, with build/ a
link to an empty folder under /var/cache and no change to the checkout between
them (4 h 07 min and 2 min; runs/routed_rc3.rst). Its sign-off ends
**SIGNOFF OPEN**: 27 checks pass, and the two that fail fail only on their
rows of signoff/pending:

- `barbizon:electrical:capacitance/*`: the spi_miso pad at 10.25 pF against
  10 pF, in every mode and corner. The 10 pF board load that the specification
  puts on every port adds to the tri-state pad's own pad pin (0.2505 pF), and
  every tri-state or bidirectional pad of the kit has delay tables only up to
  10 pF. No wire lies between the pad pin and the bond pad. A push-pull pad
  would be within its 15 pF tables, but it would drive spi_miso outside a
  frame, which the specification forbids. Every other pin's slew, capacitance
  and fanout passes.
- `barbizon:routing:top_layer`, a `tool:` row: the command counts the 24
  signal ports as nets above Metal5, because their pins lie on the bond pads'
  TopMetal2. It was tried on rc1, rc3 and rc4 with signoff 1.6d, with the same
  result each time. In its place, scripts/check_floorplan.py finds every signal
  wire on Metal1 to Metal5, sign-off reports no wire length on TopMetal1 or
  TopMetal2, and LVS finds every port on its net.

- `barbizon:size:cells`, added since rc3: the limits now give the
  requirements' 31,000 cells, and sign-off's size check allows 1.5 times
  that. The netlist's 64,146 cells (sign-off's count) are over the ceiling
  of 46,500, a miss that the Targets table states. rc3 was judged against
  the limits of that time.

Each row has had three attempts, which runs/pending_rows.rst records with the
best figure and what limits it. Run rc4 (4958fa5) rebuilt the ECO, final
database and GDS by make on rc2's routed database, which is byte-identical to
rc3's, and its whole sign-off and every project script gave rc3's figures.

Every project script passes on rc3: insertion and skew, the three power
windows, gated flops, floorplan, scan shift and the four-state reset check.
The cell count, judged since against the requirements' 31,000 cells, is a
miss on its row of signoff/pending. Every hand-off view was built.

## Release 1.1: not released

Main carries the changes of release 1.1 beyond `v1.0`. Its release candidate,
run rc6, did not pass, so `v1.1` is not tagged and every figure in the
Targets table below is still release 1.0's (rc3).

What changed, from 67ff39b on:

- The limits, locked since release 1.0, give `spi_miso` a board load of
  9.5 pF and every other output 10 pF. Both modes' SDC set those loads, and
  scripts/pad_loads.py, which `make signoff` runs with `--check`, puts the
  spi_miso pad at 9.73 to 9.75 pF of net load against its 10 pF tables. The
  electrical row for the pad has left signoff/pending, and rc6's sign-off
  passes the pad in every mode and corner.
- Antenna views (`make views`): each SRAM input's gate area is reduced by the
  SRAM's own cumulative ratio, which the router's antenna check ignores, in a
  run-time copy of its LEF that sign-off names under `[[macro]]`; each cell
  input's by its own Metal1 pin. The ECO reroute checks and repairs antennas
  on them with diodes, up to three rounds.
- scripts/power_windows.py judges six channels spread over all lanes against
  the same 40% as six on one lane, and a miss with a row in signoff/pending
  is open rather than failed. The spread figure has its row
  `power_windows.spread`.

Run rc6 is `make signoff` from a clean clone of 67ff39b at 8 threads, with
build/ a link to an empty folder under /var/cache (4 h 32 min;
runs/routed_rc6.rst). Its sign-off ends **SIGNOFF FAIL**: 25 checks pass,
routing is open on its `tool:` row, and three fail. Its figures, each with
its margin against the limit:

| Figure | Limit | rc6 (67ff39b) | Margin | rc3 (release 1.0) |
|---|---|---|---|---|
| Setup slack, every mode and corner | at least 0 | +0.073 ns | 0.073 ns | +0.032 ns |
| Hold slack, every mode and corner | at least 0 | **-0.024 ns** (ring 1's `A_ADDR[5]`, fast corner) | missed by 0.024 ns | +0.026 ns |
| SRAM output load | at most 64 fF | **66.37 fF** (ring 0's `B_DOUT[23]`, slow corner) | missed by 2.37 fF | passed |
| spi_miso pad load | within its 10 pF tables | 9.75 pF | 0.25 pF | 10.25 pF (row) |
| Core clock insertion, slow corner | at most 3.5 ns | **3.511 ns** | missed by 11 ps | 3.458 ns |
| Clock skew, slow corner | within 0.6 ns | 0.423 ns | 0.177 ns | 0.466 ns |
| Port skew (sign-off clocks check) | 0.5 ns in func, 1.5 ns in shift | 0.204 ns func, 0.561 ns shift | 0.296 ns, 0.939 ns | 0.484 ns |
| Clock slew, typical | at most 150 ps | 93.4 ps | 56.6 ps | 74.4 ps |
| Idle standard-cell power | at most 15% of full load | **15.38%** (4.53 of 29.43 mW) | missed by 0.38 points | 14.92% |
| Six channels 0 to 5 on lane 0 | at most 40% of full load | 37.01% (10.89 mW) | 2.99 points | 36.46% |
| Six channels spread over all lanes | at most 40% of full load | 59.11% (17.40 mW), open on `power_windows.spread` | missed by 19.1 points | 58.6% |
| Static IR drop at full load | 1.6% per rail | 0.173% (2.07 mV) | 1.43 points | 0.154% |
| Antennas, sign-off | clean | clean | | clean |
| Antennas, stricter copy of the kit's deck | no gate above a ratio of 200 | no gate flagged | | 8 gates (rc4) |
| DRC, LVS | clean | both clean, 0 router violations | | clean |

The record check fails as well, on 476 excepted endpoints against the 474
recorded; the record is renewed only with a passing run. Setup rose; every
other margin fell, and runs/routed_rc6.rst gives what was read of each cause.
In short: the hold endpoint and the SRAM output are judged by the ECO before
its reroute and antenna diodes and moved after them; insertion and idle power
rose in the always-on tree. A repair of the hold and load misses on the
rerouted database with the project's own extraction (side run rc6-d) fixed
both, and the load passes at sign-off; but the router re-laid every net of
the database read anew from its guides, and sign-off then read setup
-0.084 ns and hold -0.021 ns on other SRAM inputs. The repair has to keep the
wires of the nets that it does not change, in the reroute's own session or
with the router given only the changed nets (runs/routed_rc6.rst).

The antenna work of this release is done: the ECO reroute found 94 nets over
the limit with the effective gate areas (27 of them into SRAM inputs, 15 clock
trunks into delay cells, the ratio carried mostly on Metal3 and Metal4),
repaired them with 152 diodes in two rounds and left none, sign-off's antenna
check passes with the SRAM copies, and the stricter copy of the kit's deck
flags no gate on rc6's GDS, against eight on rc4 (runs/antenna_rc4.rst).

## Targets

Every figure comes from release run rc3 at 3a08cc5 (run records in runs/).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| New rates in every context after the last epoch dump | 8,000 cycles | 5,357 cycles (full load, 24 channels) | sign-off bench, rc3 (3a08cc5) |
| Flops behind clock gates | at least 90% | 98.1% of 7,751 | scripts/gated_flops.py, rc3 (3a08cc5) |
| Standard cells (buffers and ties aside) | 31,000 (sign-off allows 1.5 times, 46,500) | 64,145 at LANES = 4, **missed**, open on `barbizon:size:cells` and `cell_count` | scripts/cell_count.py and sign-off size, synthesized netlist of 8e2cfcc (same RTL as rc3) |
| Square core at 53% | fixed at RTL freeze | core 1,814.40 um at a utilization setting of 0.53, die 2,540.16 um | scripts/check_floorplan.py, rc3 (3a08cc5) |
| Setup slack, every mode and corner | at least 0 | met, worst +0.032 ns in `func` at the slow corner (`u_spoof/done_q` to the filter's `g_operands[1].c_source[3]`, runs/rc3_worst_paths.txt) | sign-off, rc3 (3a08cc5) |
| Hold slack, every mode and corner | at least 0 | met, worst +0.026 ns at the fast corner | sign-off, rc3 (3a08cc5) |
| Core clock insertion delay from the pad | at most 3.5 ns | 2.992 to 3.458 ns at the slow corner, 1.900 to 2.155 ns typical | scripts/clock_tree.sh, rc3 (3a08cc5) |
| Clock skew, register and SRAM clock pins | within 0.6 ns | 0.466 ns at the slow corner, 0.255 ns typical; sign-off clocks check passes (clock slew 74.4 ps at typical, port skew 0.484 ns) | scripts/clock_tree.sh and sign-off, rc3 (3a08cc5) |
| RTL line and branch coverage | at least 90% | 98.7% lines, 98.3% branches | sign-off coverage, rc3 (3a08cc5) |
| Static IR drop at 1.25 times full load | under 2% per rail (1.6% at full load) | 0.154% (1.84 mV) at full load (28.71 mW) | sign-off, rc3 (3a08cc5) |
| Idle standard-cell power | at most 15% of full load | 14.92% (4.32 of 28.93 mW) | scripts/power_windows.py, rc3 (3a08cc5), typical corner |
| Six channels standard-cell power | at most 40% of full load | 36.46% (10.55 mW) for channels 0 to 5 on lane 0; 58.6% spread over all lanes | scripts/power_windows.py, rc3 (3a08cc5), typical corner |
| DRC, LVS | clean | both clean, 0 router violations | sign-off, rc3 (3a08cc5) |

## State

Closed: specification, review tables (first and second review, resets and
mutants, floorplan review), reference model, RTL, testbench with reset sweeps,
constraints by mode, scan insertion, the edge floorplan (runs/floorplan_fp2.rst),
the rebuilt clock tree, the ECO stage, gap fill, six-channel and idle power,
clock insertion, setup, hold and every SRAM pin, the control mutants of the
lanes' rate-set choice, which `make ci` applies and requires the rate
testbenches to kill, and release 1.0: the whole flow by make from a clean checkout with its sign-off and
hand-off views (runs/routed_rc3.rst).

The ECO of the release differs from rc2's in four measured causes, each found on
rc2's routed database (runs/routed_rc2.rst): the clock trunks keep their
double-width rule; repaired nets are loaded by their half-perimeter times the
routed-to-estimate ratio (scripts/wire_factor.tcl); repaired nets inside
generate blocks are found by their escaped names, where 7,241 unannotated
drivers had been lost; and SRAM pins are repaired at both ends, inputs by
larger drivers ahead of the hold repair, outputs near their 64 fF limit by
moving their load buffer to the pin.

Closed since release 1.0, on main: the 9.5 pF spi_miso load in both modes'
constraints and in the integration guide, with the pad passing sign-off on
rc6; the antenna views and the ECO reroute's antenna repair, with sign-off's
check and the stricter deck both clean on rc6; the power windows' pending
rows, with the spread window judged against 40%.

Open:

- Release 1.1. Its candidate rc6 fails sign-off on one hold endpoint (ring 1's
  `A_ADDR[5]`, -0.024 ns at the fast corner) and one SRAM output's load (ring
  0's `B_DOUT[23]`, 66.37 fF against 64 fF), and its record; insertion
  (3.511 ns against 3.5) and idle power (15.38% against 15%) miss as well.
  The flow needs a repair of the last hold and load misses after the ECO
  reroute and a tree with margin on insertion and idle power, then a release
  run from a clean checkout (runs/routed_rc6.rst).
- The `tool:` routing row (runs/pending_rows.rst), the same on rc6.
- Six channels spread over all lanes: 59.11% on rc6 (58.6% on rc3) against
  40%, on its row `power_windows.spread`; a lane stops its clock only when
  all six of its channels are disabled. With the six channels on one lane the
  target is met (37.01% on rc6, 36.46% on rc3), and doc/integration.rst gives
  that allocation as the low-power configuration.
- Release 1.0's margins were thin (setup +0.032 ns, hold +0.026 ns, insertion
  42 ps, idle power 0.08 points), and rc6 shows hold, insertion and idle power
  moving past their limits with a changed placement.

## Building and testing

The test command, which CI runs from a clean clone:

    make ci

It runs the model's self-tests, the four-state reset check, the repair
testbenches of tests/repairs (each must pass on the RTL and fail on the RTL
before its repair, which its `pre_repair.patch` restores in a copy), the
control mutants of the lanes' rate-set choice and of the SPI slave's frame
flag on those testbenches, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through
placement (`make place`, about 9 minutes on 8 threads), the project's
cell-count, gated-flop, floorplan and scan-shift scripts, a check that each
project script fails on a bad input, and the sign-off command's early checks
on the placed database.

`make signoff` builds everything from a clean checkout to the GDS (3 h 08 min
of stages on 8 threads for rc6, whose ECO reroute includes two antenna
rounds; 2 h 53 min for rc3), runs the whole sign-off (about 65 minutes) and then the
project's scripts on the final database (about 15 minutes). `make handoff` then writes the hand-off views
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, power and IR
reports) into build/handoff, as doc/integration.rst lists. Stages: `synth`, `floorplan`, `place`,
`tree`, `cts`, `groute`, `route`, `views` (the run-time antenna views), `eco`,
`final`, `gds`, each also a make target. Results go to build/, which is not part of the repository.

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS signs the design off. The flow uses Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with NumPy runs the model and the scripts.
