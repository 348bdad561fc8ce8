# Barbizon-VTL

Barbizon-VTL is the baseband of a GNSS timing receiver in IHP SG13G2. It
correlates 2-bit I/Q samples of the GPS L1 C/A signal from an external front
end on four time-shared correlator lanes (24 channels), closes every tracking
loop through one 8-state navigation filter (vector tracking), tests each
channel's innovations for spoofing, and drives a 1PPS output. It is one flat
chip of eight SRAMs and about 64,000 standard cells in a 48-pad ring, clocked
at 136 MHz.

![Routed layout, run r2](runs/route_r2.png)

The design is not signed off. Run r2 (branch r2, 38426fe) took the edge
floorplan, the rebuilt clock tree and the per-corner ECO to a routed GDS with
seal ring and fill. Its whole sign-off run in `func` and `shift` ends SIGNOFF
FAIL: setup misses by 0.509 ns at 16 endpoints, the spi_miso pad carries
10.25 pF, and the rest is listed in signoff/pending. Clocks, DRC, LVS, hold, IR
and power pass. The flow on main has since changed the scan stitching (no
chain joins `fe_clk` and `spi_sck` flops), so `make signoff` on main rebuilds
a database that differs from r2 in its chain order; it has not been run end to
end.

## Targets

Figures come from the run and commit named beside them (run records in
runs/).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| New rates in every context after the last epoch dump | 8,000 cycles | 5,357 cycles (full load, 24 channels) | sign-off bench, r2, 38426fe |
| Flops behind clock gates | at least 90% | 98.1% of 7,751 | synthesis of r2, 554131e |
| Standard cells (buffers and ties aside) | ceiling 128,000 (plan corrected to 64,000) | 64,145 at LANES = 4 | synthesis of r2, 554131e |
| Square core at 53% | fixed at RTL freeze | core 1,814.40 um (52.1%), die 2,540.16 um | floorplan of r2, 554131e |
| Setup slack, every mode and corner | at least 0 | -0.509 ns in `func` at the slow corner (16 endpoints, TNS -2.675 ns); the rest meet | sign-off of r2, 38426fe |
| Hold slack, every mode and corner | at least 0 | met, worst +0.029 ns | sign-off of r2, 38426fe |
| Core clock insertion delay from the pad | at most 3.5 ns | 3.095 to 3.442 ns at placement; routed figure not measured (scripts/clock_tree.sh stops on two unannotated nets) | tree of r2, 4c03f32 |
| Clock skew, register and SRAM clock pins | within 0.6 ns | 0.347 ns at placement; sign-off clocks check passes routed | r2 |
| RTL line and branch coverage | at least 90% | 98.7% lines, 98.3% branches | sign-off coverage, 740e845 |
| Static IR drop at 1.25 times full load | under 2% per rail (1.6% at full load) | 0.159% VDD (1.91 mV), 0.168% VSS at full load (30.8 mW) | sign-off of r2, 38426fe |
| Idle standard-cell power | at most 15% of full load | 20.0% (6.19 of 31.00 mW) | scripts/power_windows.py on r2, typical corner |
| Six channels standard-cell power | at most 40% of full load | 40.2% (12.46 mW) for channels 0 to 5 on lane 0; 61.2% spread over all lanes | scripts/power_windows.py on r2, typical corner |
| DRC, LVS | clean | both clean | sign-off of r2, 38426fe |

## State

The sign-off command's `routing` check counts the 24 signal ports as nets
above Metal5, because their pins lie on the bond pads' TopMetal2. That item is
listed in signoff/pending as a fault of the command for a chip in a pad ring.
In its place, scripts/check_floorplan.py finds every signal wire of r2 on
Metal1 to Metal5, and LVS finds every port on its net.

Closed: specification, review tables (first and second review, resets and
mutants, floorplan review), reference model, RTL, testbench with reset sweeps,
constraints by mode, scan insertion, the edge floorplan (runs/floorplan_fp2.rst),
the rebuilt clock tree, the per-corner ECO stage, gap fill, hand-off views
(`make handoff`), and a whole sign-off of r2 (runs/routed_r2.rst).

Open:

- Setup: 16 endpoints, worst an enable into a register clock gate in the
  filter (-0.509 ns).
- Idle power 20.0% and six channels 40.2%: the root split buffers and the
  always-on trunks with their delay chains take 3.85 mW in every window.
- Electrical: the spi_miso pad's own pin capacitance on top of the 10 pF board
  load, five history 1 input pins over their slew limit, one net over 300 fF.
- The routed clock measurement (two unannotated nets) and the `shift` port
  skew of the capture registers, which passed sign-off on r2.
- `make signoff` and `make handoff` end to end from a clean checkout.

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
three hours on 8 threads), runs the whole sign-off and then the project's
scripts on the final database. `make handoff` then writes the hand-off views
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, power and IR
reports) into build/handoff, as doc/integration.rst lists. Stages: `synth`, `floorplan`, `place`,
`tree`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, each also a make
target. Results go to build/, which is not part of the repository.

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS signs the design off. The flow uses Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with NumPy runs the model and the scripts.
