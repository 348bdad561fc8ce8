# Barbizon-VTL

Barbizon-VTL is the baseband of a GNSS timing receiver in IHP SG13G2. It
correlates 2-bit I/Q samples of the GPS L1 C/A signal from an external front
end on four time-shared correlator lanes (24 channels), closes every tracking
loop through one 8-state navigation filter (vector tracking), tests each
channel's innovations for spoofing, and drives a 1PPS output. It is one flat
chip of eight SRAMs and about 64,000 standard cells in a 48-pad ring, clocked
at 136 MHz.

![Routed layout, release candidate rc2](runs/route_rc2.png)

The design is not signed off, and release 1.0 is not yet made. Release
candidate rc2 is the latest run of the whole flow by make from a clean
checkout, with build/ a link to an empty folder under /var/cache:
`make signoff` and then `make handoff` at 7de8d38, with no change between
them (runs/routed_rc2.rst). Its sign-off ends SIGNOFF FAIL with 25 checks
passed. Open on their rows of signoff/pending are setup (-0.016 ns at one
endpoint), electrical (the spi_miso pad's load and two SRAM data pins' slew)
and the `tool:` routing row; record failed because setup moved from rc1's,
and was renewed by a `--record` run. Hold, clocks, DRC, LVS, IR, power,
gate-level simulation, equivalence and mutants pass, and every hand-off view
was built. The project's scripts fail on clock insertion (3.545 ns against
3.5 ns) and idle power (15.3% against 15%).

The ECO stage on main (92c24a1) changes three things against rc2's, each from
a measured cause: the clock trunks keep their double-width rule, repaired nets
are loaded by their half-perimeter times the routed-to-estimate ratio measured
on rc2 (scripts/wire_factor.tcl), and SRAM input drivers above 0.35 ns are
made larger. Side runs of the ECO on rc2's routed database, which are not
make runs, gave setup +0.070 and +0.090 ns, insertion 3.462 and 3.469 ns and
idle 14.91% (runs rc2-b and rc2-c in runs/routed_rc2.rst). The ECO of 4cc13c7
(run rc2-d) gave setup +0.063 ns, insertion 3.467 ns, idle 14.92% and six
channels 36.5%, but missed hold by 0.019 ns at one SRAM input, since its SRAM
step follows the hold repair, and left history 0's `A_DIN[42]` at 0.745 ns,
whose net its view sees without a wire. With the SRAM step moved ahead of
the hold repair (92c24a1, run rc2-e), setup (+0.069 ns), hold (+0.013 ns),
clocks and insertion (3.470 ns) passed; electrical stays open on the spi_miso
pad, `A_DIN[42]` (0.893 ns) and history 1's `A_DOUT[48]` (67.9 fF). The release run is
`make signoff` and `make handoff` from a clean checkout of main; it has not
yet completed, so no figure below comes from main's ECO.

## Targets

Figures come from rc2 (7de8d38) unless another run is named (run records in
runs/).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| New rates in every context after the last epoch dump | 8,000 cycles | 5,357 cycles (full load, 24 channels) | sign-off bench, rc2 |
| Flops behind clock gates | at least 90% | 98.1% of 7,751 | scripts/gated_flops.py, rc2 |
| Standard cells (buffers and ties aside) | ceiling 128,000 (plan corrected to 64,000) | 64,145 at LANES = 4 | scripts/cell_count.py, rc2 |
| Square core at 53% | fixed at RTL freeze | core 1,814.40 um (52.8% in logic cells and SRAMs), die 2,540.16 um | scripts/check_floorplan.py, rc2 |
| Setup slack, every mode and corner | at least 0 | -0.016 ns in `func` at the slow corner (1 of 16,485 endpoints); the rest meet | sign-off, rc2 |
| Hold slack, every mode and corner | at least 0 | met, worst +0.025 ns | sign-off, rc2 |
| Core clock insertion delay from the pad | at most 3.5 ns | 3.068 to 3.545 ns at the slow corner (latest the time counter's `rate_q[25]`), 1.938 to 2.185 ns typical | scripts/clock_tree.sh, rc2 |
| Clock skew, register and SRAM clock pins | within 0.6 ns | 0.477 ns at the slow corner, 0.246 ns typical; sign-off clocks check passes | scripts/clock_tree.sh and sign-off, rc2 |
| RTL line and branch coverage | at least 90% | 98.7% lines, 98.3% branches | sign-off coverage, rc2 |
| Static IR drop at 1.25 times full load | under 2% per rail (1.6% at full load) | 0.160% VDD (1.93 mV) at full load (29.15 mW) | sign-off, rc2 |
| Idle standard-cell power | at most 15% of full load | 15.3% (4.49 of 29.37 mW) | scripts/power_windows.py, rc2, typical corner |
| Six channels standard-cell power | at most 40% of full load | 36.8% (10.81 mW) for channels 0 to 5 on lane 0; 59.0% spread over all lanes | scripts/power_windows.py, rc2, typical corner |
| DRC, LVS | clean | both clean | sign-off, rc2 |

## State

The sign-off command's `routing` check counts the 24 signal ports as nets
above Metal5, because their pins lie on the bond pads' TopMetal2. That item is
listed in signoff/pending as a fault of the command for a chip in a pad ring.
In its place, scripts/check_floorplan.py finds every signal wire of rc2 on
Metal1 to Metal5, and LVS finds every port on its net.

Closed: specification, review tables (first and second review, resets and
mutants, floorplan review), reference model, RTL, testbench with reset sweeps,
constraints by mode, scan insertion, the edge floorplan (runs/floorplan_fp2.rst),
the rebuilt clock tree, the ECO stage, gap fill, six-channel power, the whole
flow by make from a clean checkout with its sign-off and hand-off views
(runs/routed_rc2.rst), and the filter guard's control mutant, which `make ci`
now applies and requires the wrap unit bench to kill.

Open, each with its row in signoff/pending:

- Setup on rc2: one endpoint at -0.016 ns, the enable of a register clock
  gate in the filter, behind a repair buffer that routing loaded 60% beyond
  its estimate. Main's ECO passed on rc2's routed database in side runs.
- Electrical on rc2: the slew of two SRAM data pins, driven by repair buffers
  up to 475 um away, which main's ECO sizes from 0.35 ns; and the spi_miso
  pad's own pin capacitance on top of the 10 pF board load, beyond the 10 pF
  range of the kit's tri-state pad tables, which no layout change removes.
- Clock insertion 3.545 ns and idle power 15.3% on rc2, both from the trunks
  that rc2's ECO rerouted without their rule; 3.462 ns and 14.91% in side run
  rc2-b.
- Release 1.0: a run of `make signoff` and `make handoff` from a clean
  checkout of main, then the `v1.0` tag on that commit.

## Building and testing

The test command, which CI runs from a clean clone:

    make ci

It runs the model's self-tests, the four-state reset check, the filter
guard's mutant on the wrap unit bench, the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
placement (`make place`, about 9 minutes on 8 threads), the project's
cell-count, gated-flop, floorplan and scan-shift scripts, a check that each
project script fails on a bad input, and the sign-off command's early checks
on the placed database.

`make signoff` builds everything from a clean checkout to the GDS (about
two and a quarter hours on 8 threads for rc2), runs the whole sign-off (about
80 minutes) and then the project's scripts on the final database. `make handoff` then writes the hand-off views
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, power and IR
reports) into build/handoff, as doc/integration.rst lists. Stages: `synth`, `floorplan`, `place`,
`tree`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, each also a make
target. Results go to build/, which is not part of the repository.

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS signs the design off. The flow uses Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with NumPy runs the model and the scripts.
