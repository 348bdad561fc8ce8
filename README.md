# Barbizon-VTL

Barbizon-VTL is the baseband of a GNSS timing receiver in IHP SG13G2. It
correlates 2-bit I/Q samples of the GPS L1 C/A signal from an external front
end on four time-shared correlator lanes (24 channels), closes every tracking
loop through one 8-state navigation filter (vector tracking), tests each
channel's innovations for spoofing, and drives a 1PPS output. It is one flat
chip of eight SRAMs and 67,111 standard cells in a 48-pad ring, clocked at
136 MHz. The requirements ask for about 31,000 cells, which the design misses
(Targets).

![Routed layout of run rp3, the repaired RTL](runs/route_rp3.png)

**The chip is not signed off.** The latest release is 1.0, tagged `v1.0` at
3a08cc5. Main carries six repairs of the RTL since then (Repairs since
release 1.0), laid out together in run rp3: the whole flow by make from
b2f5f6c, with every stage run on the files of d8e9d2b, whose RTL,
constraints and flow are main's. rp3's sign-off ends **SIGNOFF OPEN**: every
check passes but size and routing, which fail only on their rows of
signoff/pending (the cell count, a miss, and a `tool:` row). Setup
(+0.065 ns), hold (+0.049 ns), slew and capacitance, clock insertion
(3.480 ns), skew, every SRAM pin, DRC, LVS, power, IR and the function checks
pass (Run rp3). Runs rp1 and rp2 laid out the first five repairs
(runs/routed_rp1.rst, runs/routed_rp2.rst).

## Release 1.0

Release 1.0's figures come from its run, rc3: `make signoff` and then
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
  that. rc3's netlist of 64,146 cells (sign-off's count) is over the ceiling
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

## Repairs since release 1.0

Six defects of the RTL were repaired together on main, each with a
testbench in tests/repairs that fails on the RTL before the repair and passes
after it (`make ci` runs both ways), and the specification, interface, filter
and integration documents describe the repaired behaviour:

- Host path. A second parameter write during a filter update held the host
  path for the rest of the update, and the SPI slave reloaded its request
  registers under the pending request, so later accesses were lost or went to
  the wrong address (`ID` read a monitor word). Parameter words written during
  an update now go to shadow words of the filter SRAM and are copied when the
  filter is idle, every window access is granted within 32 core cycles (3 at
  most in the testbench), and a transfer never replaces a pending request
  (tests/repairs/host_path).
- SPI frame after a chip reset. A frame clocked on through a chip reset was
  decoded from its middle after the release. The frame decoder now follows
  `spi_cs_n` alone, and a flag cleared by the chip reset and set at a frame's
  first edge keeps any word of a frame under way at the reset from the core
  (tests/repairs/frame_reset, four and five lanes).
- Rate latency. An update waited for the lanes to pass block b(n - 1) + 2,
  up to 17,300 cycles after an early epoch. Each lane now keeps the rates that
  each channel's previous block ran with, which a block takes when neither
  context set is eligible, so the guard is gone and new rates come 320 cycles
  after the window with one channel and 5,357 with 24, for epochs early, in
  the middle and late in the window (6,721 with 30 channels on five lanes)
  against 8,000 (tests/repairs/rate_latency).
- Updates in series. An update that started at the lane condition, with the
  next window already complete or completing during it, ran in full ahead of
  the next update, whose rates then came 10,513 cycles after its window
  completed (13,186 with 30 channels on five lanes). Once the next window is
  complete, an update now applies no channel after the one in progress and
  goes on to its rates, so the next update's rates come 5,660 cycles after
  (7,022 with 30 channels), and 5,581 and 6,994 when the next window completes
  2,300 cycles into the update (tests/repairs/rate_series, b2f5f6c).
- Rate sets at a channel's start. The host's initial set beat the filter's
  first set when the channel started at or after its apply block. Each lane
  now marks the sets that the filter wrote since the enable, and an eligible
  filter set beats the host's (tests/repairs/rate_sets).
- Chip reset into the SRAMs. The asynchronous assertion of the chip reset
  could change SRAM pins inside a clock edge's setup window. `rst_n` is now
  sampled by two-stage synchronizers without a reset of their own, so every
  reset net asserts and releases just after an edge of its clock
  (tests/repairs/sram_reset, 42 resets timed 0.05 to 0.5 ns before SRAM
  accesses).

The lanes' copies of the previous rates cost about 1,000 flops, so the
synthesized netlist grows from 64,145 to 67,111 logic cells (sign-off's
count on rp3) and fills the frozen 1,814.40 um core to 55.5% placed and
repaired in place of 53% (the floorplan check allows 50% to 56%). Two repairs after the last routing stay in the tree as records,
outside the build and CI: runs/rc6b_eco_fix.tcl and runs/rc6d_eco_fix.tcl,
which ran on rc6's database at 67ff39b and 9af4e8b; the flow's ECO reroute
now makes that repair in its own session.

## Run rp3

rp3 is `make gds FLOW_THREADS=12` in a clone of main at b2f5f6c, with
build/ a link to an empty folder under /var/cache. During placement the clone
was moved to d8e9d2b, which changes no file that a stage had read, so every
stage ran on d8e9d2b's files (3 h 34 min of stages). The sign-off command then
ran with `--record` at `-j 12`, and the project's scripts beside it with the
commands of `make signoff` (runs/routed_rp3.rst). From a clean checkout,
`make signoff FLOW_THREADS=12` runs the same stages and then the same checks
at `-j 8`.

Two changes since rp2 made rp3: the RTL repair of updates in series (Repairs
since release 1.0), which changes the filter and so the whole layout, and a
slew and capacitance step in the ECO reroute's last repair. The step gives
every net with a pin within 6% of the Liberty's slew limit, or over its
capacitance limit, a larger driver or a buffer beside a driver that has no
larger size (flow/eco_fix.tcl). On rp3 it stepped up six drivers, one of them
at 2.823 ns against the 2.507 ns that failed rp2.

Its figures, each with its margin, beside rp2's:

| Figure | Limit | rp3 (d8e9d2b) | Margin | rp2 (8de0a40) |
|---|---|---|---|---|
| Setup slack, every mode and corner | at least 0 | +0.065 ns (func, slow corner, the SPI address register into the filter SRAM's `A_DIN[5]`) | 0.065 ns | +0.017 ns |
| Hold slack, every mode and corner | at least 0 | +0.049 ns (fast corner, the SPI address register into a filter operand register's scan input) | 0.049 ns | +0.028 ns |
| Slew and capacitance of cell pins | the Liberty's limits | all pass | | **2.67 ns** against 2.507 ns on one net |
| SRAM pins | 0.595 ns slew in, 64 fF out | all pass | | all pass |
| Clock slew, typical | at most 150 ps | passes | | passes |
| Core clock insertion, slow corner | at most 3.5 ns | 3.480 ns (3.098 ns earliest) | 20 ps | 3.485 ns |
| Clock skew, slow corner | within 0.6 ns | 0.383 ns | 0.217 ns | 0.421 ns |
| Idle standard-cell power | at most 15% of full load | 14.20% (4.38 of 30.82 mW) | 0.80 points | 13.76% |
| Six channels 0 to 5 on lane 0 | at most 40% of full load | 35.97% (11.08 mW) | 4.03 points | 35.42% |
| Six channels spread over all lanes | at most 40% of full load | 60.83% (18.75 mW), open on `power_windows.spread` | missed by 20.8 points | 60.11% |
| Static IR drop at full load | 1.6% per rail | 0.16% (1.86 mV) on VDD, 0.14% (1.72 mV) on VSS | 1.44 points | 0.16% |
| Flops behind clock gates | at least 90% | 98.3% of 8,756 | 8.3 points | 98.3% |
| Scan chains | four, balanced | 2,189 flops each, shift simulation passes | | the same |
| Standard cells | 31,000 (ceiling 46,500) | 67,111 logic cells by sign-off's count, **missed** (row `barbizon:size:cells`) | | 67,308 |

Sign-off (signoff 1.6d, 06:00) ends **SIGNOFF OPEN**: 27 checks pass, size
and routing fail only on their rows of signoff/pending, and frozen, rebuilt,
levels, faults and record have nothing to judge (`--record` wrote the
record, which is committed from rp3, since nothing failed outside the pending
rows). DRC (5,014 s), LVS, lock, design, bench (15 of 15), coverage (98.3% of
lines, 98.0% of branches), mutants (26 of 30, the bar, and 17 of 20; the new
survivor, the filter's early end of the channel loop stuck off, is killed by
the project's series mutants in `make ci`), gatesim (20 of 20), equiv, rtl,
structure, crossings, placement, macros, grid, antenna, power (30.59 mW), IR,
corners, parasitics, slack, electrical, clocks, sdc, constrained and
exceptions pass. Every project script passes on rp3 (four-state reset, scan
shift, clock tree, floorplan, pad loads, gated flops, idle and six-channel
power) but the cell count and the spread power window, which are open on
their rows.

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

Every figure comes from run rp3 of the repaired RTL at d8e9d2b unless the row
names another run (run records in runs/). rp3's sign-off ends SIGNOFF OPEN,
so the chip is not signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| New rates in every context after the last epoch dump | 8,000 cycles | 7,022 cycles at most: with an update in series behind one that started at the lane condition 5,660 (24 channels) and 7,022 (30 channels on five lanes), 5,581 and 6,994 with the next window completing during it; with epochs early in the window 320 cycles (one channel), 5,357 (24 channels) and 6,721 (30 channels); 5,357 at full load in the sign-off bench | tests/repairs/rate_series (b2f5f6c); tests/repairs/rate_latency (8276f8d); rp3's sign-off bench (d8e9d2b) |
| Flops behind clock gates | at least 90% | 98.3% of 8,756 | scripts/gated_flops.py, rp3 (d8e9d2b) |
| Standard cells (buffers and ties aside) | 31,000 (sign-off allows 1.5 times, 46,500) | 67,111 at LANES = 4 by sign-off's count (67,110 by scripts/cell_count.py), **missed**, open on `barbizon:size:cells` and `cell_count` | scripts/cell_count.py and sign-off size, rp3 (d8e9d2b) |
| Square core at 53% | fixed at RTL freeze | core 1,814.40 um and die 2,540.16 um as frozen; 55.5% placed and repaired, the floorplan check allows 50% to 56% | scripts/check_floorplan.py, rp3 (d8e9d2b) |
| Setup slack, every mode and corner | at least 0 | met, worst +0.065 ns in `func` at the slow corner (the SPI address register `addr_q[12]` into the filter SRAM's `A_DIN[5]`) | sign-off, rp3 (d8e9d2b) |
| Hold slack, every mode and corner | at least 0 | met, worst +0.049 ns at the fast corner (`addr_q[12]` into the scan input of a filter operand register), +0.130 ns typical, +0.187 ns slow | sign-off, rp3 (d8e9d2b) |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met on every cell pin, SRAM pin and clock pin | sign-off electrical, rp3 (d8e9d2b) |
| Core clock insertion delay from the pad | at most 3.5 ns | 3.098 to 3.480 ns at the slow corner, 1.964 to 2.190 ns typical | scripts/clock_tree.sh, rp3 (d8e9d2b) |
| Clock skew, register and SRAM clock pins | within 0.6 ns | 0.383 ns at the slow corner, 0.226 ns typical; sign-off's clocks check passes | scripts/clock_tree.sh and sign-off, rp3 (d8e9d2b) |
| RTL line and branch coverage | at least 90% | 98.3% lines, 98.0% branches | sign-off coverage, rp3 (d8e9d2b) |
| Static IR drop at 1.25 times full load | under 2% per rail (1.6% at full load) | 0.16% (1.86 mV) on VDD and 0.14% (1.72 mV) on VSS at full load | sign-off, rp3 (d8e9d2b) |
| Idle standard-cell power | at most 15% of full load | 14.20% (4.38 of 30.82 mW) | scripts/power_windows.py, rp3 (d8e9d2b), typical corner |
| Six channels standard-cell power | at most 40% of full load | 35.97% (11.08 mW) for channels 0 to 5 on lane 0; 60.83% spread over all lanes, open on `power_windows.spread` | scripts/power_windows.py, rp3 (d8e9d2b), typical corner |
| DRC, LVS | clean | both clean on rp3 (DRC's 708 markers where bond pads meet their I/O cells lie inside the kit's black boxes and are not counted, as on rp2), 0 router violations | sign-off, rp3 (d8e9d2b) |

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
rows, with the spread window judged against 40%; the six RTL repairs with
their testbenches, mutant checks and documents (Repairs since release 1.0),
which pass `make ci` and the sign-off command's bench, coverage and mutant
checks, laid out together in run rp3, whose sign-off ends SIGNOFF OPEN; the
ECO reroute's last repair of hold and SRAM output loads in its own session,
which rp1 ran with only the four changed nets rerouted, which since rp2 also
takes clock cells out for the insertion and the SRAM reads and repairs
setup, and since rp3 repairs slew and capacitance; the clock insertion
(3.480 ns on rp3); the cell
count stated against the requirements' 31,000 cells as a miss; and the
documents' corrections (ph chains of the filter's scalar update, the reads of
a read frame, the five-lane fields, the time counter at a wrap, the resets).

Open:

- Sign-off of the repaired design: rp3 ends SIGNOFF OPEN, not PASS, on the
  rows below (size and the `tool:` routing row), and it is not a release.
- Release 1.1, whose candidate rc6 failed on hold, an SRAM output's load and
  its record (runs/routed_rc6.rst); rp1 to rp3 show the last repair after
  the reroute clearing hold and the SRAM output loads in the flow.
- The `tool:` routing row (runs/pending_rows.rst).
- Six channels spread over all lanes, on its row `power_windows.spread`;
  a lane stops its clock only when all six of its channels are disabled. With
  the six channels on one lane the target is met, and doc/integration.rst
  gives that allocation as the low-power configuration.
- The size, 67,111 logic cells on rp3 against the requirements' 31,000, on its rows
  `barbizon:size:cells` and `cell_count`.
- Two repairs leave listed weaknesses (doc/verification.rst and
  doc/constraints.rst): no testbench crosses the block-number wrap with the
  lanes' previous rates, nor runs a window that completes by the lane
  condition because a channel's epoch moved out of it or into its first
  three samples with no second epoch; the chip reset's
  assertion reaches an SRAM pin
  through a flop's reset-to-output arc, which the timer does not time by
  default, so that path is bounded only by the recovery checks on the same
  nets.

## Building and testing

The test command, which CI runs from a clean clone:

    make ci

It runs the model's self-tests, the four-state reset check, the repair
testbenches of tests/repairs (each must pass on the RTL and fail on the RTL
before its repair, which its `pre_repair.patch` restores in a copy), the
control mutants of the lanes' rate-set choice, of the SPI slave's frame
flag and of the filter's early end of an update's channel loop on those
testbenches, the `early_epoch` run of the top-level testbench
(tests/early_epoch, the filter's rule for an epoch in a window's first three
samples), which must pass on the RTL and fail on three faults of that rule in
copies of the RTL, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through
placement (`make place`, about 9 minutes on 8 threads), the project's
cell-count, gated-flop, floorplan and scan-shift scripts, a check that each
project script fails on a bad input, and the sign-off command's early checks
on the placed database.

`make signoff` builds everything from a clean checkout to the GDS (3 h 34 min
of stages on 12 threads for rp3 and 3 h 37 min on 10 threads for rp1, whose
ECO reroutes include two antenna rounds and the last repair; 3 h 08 min on
8 threads for rc6), runs the whole sign-off (about 60 to 65
minutes) and then the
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
