# Barbizon-VTL

Barbizon-VTL is the baseband of a GNSS timing receiver in IHP SG13G2. It
correlates 2-bit I/Q samples of the GPS L1 C/A signal from an external front
end on four time-shared correlator lanes (24 channels), closes every tracking
loop through one 8-state navigation filter (vector tracking), tests each
channel's innovations for spoofing, and drives a 1PPS output. It is one flat
chip of eight SRAMs and about 65,000 standard cells in a 48-pad ring, clocked
at 136 MHz.

![Placed layout, run p5](runs/place_p5.png)

## Targets

Figures come from the run and commit named beside them. A target with no
figure has not been measured yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| New rates in every context after the last epoch dump | 8,000 cycles | 5,357 cycles (full load, 24 channels) | bench `workload`, f2d6065 |
| Flops behind clock gates | at least 90% | 95.3% of 7,759 | synthesis of p4, b819062 |
| Standard cells (buffers and ties aside) | about 31,000, ceiling 62,000 | 64,862 at LANES = 4 | synthesis of p4, b819062 |
| Core utilization, square core | 53% | 52.1% on a 1,814.40 um core, die 2,540.16 um | floorplan of p4, b819062 |
| Placed setup slack, slow corner, 5% OCV, 220 ps uncertainty | WNS at least -0.37 ns at placement | -0.024 ns, TNS -0.100 ns | p5, db71390 |
| Core clock insertion delay from the pad | at most 3.5 ns | 3.332 to 3.789 ns (trial tree) | t1 on p4, b819062 |
| Clock skew, registers and SRAM clock pins | within 0.6 ns | 0.456 ns (trial tree) | t1 on p4, b819062 |
| RTL line and branch coverage | at least 90% | 98.7% lines, 98.1% branches | sign-off coverage check, 72b7907 |
| Static IR drop at 1.25 times full load | under 2% per rail | not measured | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Six channels standard-cell power | at most 40% of full load | not measured | |

## State

The specification, interface, filter document and design review table are in
doc/. The whole RTL is written at full size, with a bit-exact Python
reference model, a testbench of nine runs written from the specification, and
constraints for the `func` and `shift` modes. The flow runs through
placement, a trial clock tree and a global-route congestion check. Nothing is
routed yet, so the sign-off command has judged only the function checks and
the early constraint checks.

Closed: specification and review table, reference model, RTL of every unit,
testbench (all ten runs pass under `signoff run --only lock,design,bench`, and
the mutant check passes with 30 of 30 mutants and 17 of 20 control mutants
caught), constraints by mode (the early sign-off passes on the placed
database), the four-state reset check in Icarus, the flow through placement
with placed slack inside the target, a trial clock tree, and CI.

Open:

- The trial clock tree's insertion delay is 3.79 ns against 3.5 ns, and no
  repair has run after the tree (worst slack -1.60 ns there).
- The cell count is about twice the plan at every lane count (59,400 at
  LANES = 3, 64,900 at 4, 70,300 at 5), and above the specification's
  ceiling of 62,000. LANES stays 4, because the requirements define full
  load as 24 channels, which three lanes cannot carry.
- Scan chains are mapped but not stitched. A trial stitching of four chains
  showed that two restart registers on the `fe_clk` side of clock control take
  their reset from a flop with no `test_mode` bypass, so a shift through them
  is corrupted. That must be fixed in the RTL before the chains land.
- Routing, GDS, power, IR drop and the full sign-off run have not been made.

## Building and testing

The test command, which CI runs from a clean clone:

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench and
mutant checks, the flow through placement (`make place`, about 7 minutes on 8
threads), the project's cell-count, gated-flop and floorplan scripts, a check
that each script fails on a bad input, and the sign-off command's early checks
on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts_trial`,
`make congestion`, `make image`. `LANES=3|4|5` selects the lane count. Results
go to build/, which is not part of the repository.

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS signs the design off. The flow uses Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with NumPy runs the model and the scripts.
