# Barbizon-VTL

Barbizon-VTL is the baseband of a GNSS timing receiver in IHP SG13G2. It
correlates 2-bit I/Q samples of the GPS L1 C/A signal from an external front
end on four time-shared correlator lanes (24 channels), closes every tracking
loop through one 8-state navigation filter (vector tracking), tests each
channel's innovations for spoofing, and drives a 1PPS output. It is one flat
chip of eight SRAMs and about 64,000 standard cells in a 48-pad ring, clocked
at 136 MHz.

![Routed layout, release candidate rc1](runs/route_rc1.png)

The design is not signed off, and release 1.0 is not yet made. The release
candidate rc1 ran by make from a clean checkout, with build/ a link to an empty
folder under /var/cache: `make route` at f8f779d, then `make signoff` and
`make handoff` at bd6b0b8, which changes only the ECO stage, so the stamps kept
synthesis to detailed routing (runs/routed_rc1.rst). Its sign-off ends SIGNOFF
FAIL with 25 checks passed. Open on their rows of signoff/pending are setup
(-0.206 ns at 20 endpoints), the spi_miso pad's load and the `tool:` routing
row. Record failed because the figures moved from r2's, and they were renewed
by a `--record` run. Hold, clocks, DRC, LVS, IR, power, gate-level simulation,
equivalence and mutants pass. Every hand-off view was built. The project's
scripts fail on idle power (15.3% against 15%) and clock insertion (3.538 ns
against 3.5 ns).

## Targets

Figures come from rc1 (bd6b0b8) unless another run is named (run records in
runs/).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| New rates in every context after the last epoch dump | 8,000 cycles | 5,357 cycles (full load, 24 channels) | sign-off bench, rc1 |
| Flops behind clock gates | at least 90% | 98.1% of 7,751 | scripts/gated_flops.py, rc1 |
| Standard cells (buffers and ties aside) | ceiling 128,000 (plan corrected to 64,000) | 64,145 at LANES = 4 | scripts/cell_count.py, rc1 |
| Square core at 53% | fixed at RTL freeze | core 1,814.40 um (52.8% in logic cells and SRAMs), die 2,540.16 um | scripts/check_floorplan.py, rc1 |
| Setup slack, every mode and corner | at least 0 | -0.206 ns in `func` at the slow corner (20 of 16,485 endpoints, TNS -1.295 ns); the rest meet | sign-off, rc1 |
| Hold slack, every mode and corner | at least 0 | met, worst +0.020 ns | sign-off, rc1 |
| Core clock insertion delay from the pad | at most 3.5 ns | 3.051 to 3.538 ns at the slow corner (latest the time counter's `pps_set`), 1.927 to 2.195 ns typical | scripts/clock_tree.sh, rc1 |
| Clock skew, register and SRAM clock pins | within 0.6 ns | 0.488 ns at the slow corner, 0.268 ns typical; sign-off clocks check passes | scripts/clock_tree.sh and sign-off, rc1 |
| RTL line and branch coverage | at least 90% | 98.7% lines, 98.3% branches | sign-off coverage, rc1 |
| Static IR drop at 1.25 times full load | under 2% per rail (1.6% at full load) | 0.161% VDD (1.94 mV), 0.152% VSS at full load (29.15 mW) | sign-off, rc1 |
| Idle standard-cell power | at most 15% of full load | 15.3% (4.49 of 29.38 mW) | scripts/power_windows.py, rc1, typical corner |
| Six channels standard-cell power | at most 40% of full load | 36.8% (10.81 mW) for channels 0 to 5 on lane 0; 59.0% spread over all lanes | scripts/power_windows.py, rc1, typical corner |
| DRC, LVS | clean | both clean | sign-off, rc1 |

## State

The sign-off command's `routing` check counts the 24 signal ports as nets
above Metal5, because their pins lie on the bond pads' TopMetal2. That item is
listed in signoff/pending as a fault of the command for a chip in a pad ring.
In its place, scripts/check_floorplan.py finds every signal wire of rc1 on
Metal1 to Metal5, and LVS finds every port on its net.

Closed: specification, review tables (first and second review, resets and
mutants, floorplan review), reference model, RTL, testbench with reset sweeps,
constraints by mode, scan insertion, the edge floorplan (runs/floorplan_fp2.rst),
the rebuilt clock tree, the ECO stage (repairs on each corner's extraction,
repaired nets loaded by their length, always-on clock sized to its loads), gap
fill, six-channel power, the whole flow by make from a clean checkout with its
sign-off and hand-off views (runs/routed_rc1.rst).

Open, each with its row in signoff/pending:

- Setup: 20 endpoints, worst -0.206 ns in the discriminator, then the enable
  of a register clock gate in the filter. The ECO's own view reads +0.05 ns,
  and sign-off about 0.25 ns worse on each of three routed databases, so a
  second ECO pass did not converge (-0.234 ns).
- Idle power 15.3%: the clock pad, root splits and always-on branches take
  2.61 mW in every window.
- Clock insertion 3.538 ns at the slow corner on the time counter's always-on
  branch, which the always-on resizing made later.
- Electrical: the spi_miso pad's own pin capacitance on top of the 10 pF board
  load exceeds the 10 pF range of the kit's tri-state pad tables.
- Release 1.0: a run of `make signoff` and `make handoff` from a clean
  checkout at the release commit itself, and the `v1.0` tag.

## Building and testing

The test command, which CI runs from a clean clone:

    make ci

It runs the model's self-tests, the four-state reset check, the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
placement (`make place`, about 9 minutes on 8 threads), the project's
cell-count, gated-flop, floorplan and scan-shift scripts, a check that each
project script fails on a bad input, and the sign-off command's early checks
on the placed database.

`make signoff` builds everything from a clean checkout to the GDS (about
two and a half hours on 8 threads for rc1), runs the whole sign-off (about
90 minutes) and then the project's scripts on the final database. `make handoff` then writes the hand-off views
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, power and IR
reports) into build/handoff, as doc/integration.rst lists. Stages: `synth`, `floorplan`, `place`,
`tree`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, each also a make
target. Results go to build/, which is not part of the repository.

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS signs the design off. The flow uses Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with NumPy runs the model and the scripts.
