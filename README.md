# Barbizon-VTL

Barbizon-VTL is the baseband of a GNSS timing receiver in IHP SG13G2. It
correlates 2-bit I/Q samples of the GPS L1 C/A signal from an external front
end on four time-shared correlator lanes (24 channels), closes every tracking
loop through one 8-state navigation filter (vector tracking), tests each
channel's innovations for spoofing, and drives a 1PPS output. It is one flat
chip of eight SRAMs and about 64,000 standard cells in a 48-pad ring, clocked
at 136 MHz.

![Routed layout, run r1](runs/route_r1.png)

The design is not signed off. RTL is frozen (e3f8782), and run r1 took it
to a routed GDS with seal ring and fill and through a whole sign-off run in
the `func` and `shift` modes, which fails on timing, clock and electrical
checks listed in signoff/pending.

## Targets

Figures come from the run and commit named beside them (run records in
runs/).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| New rates in every context after the last epoch dump | 8,000 cycles | 5,357 cycles (full load, 24 channels) | sign-off bench, r1, 4d2aadf |
| Flops behind clock gates | at least 90% | 95.3% of 7,751 | synthesis of r1, e3f8782 |
| Standard cells (buffers and ties aside) | about 31,000, ceiling 62,000 | 63,877 at LANES = 4 | synthesis of r1, e3f8782 |
| Square core at 53% | fixed at RTL freeze | core 1,814.40 um (52.1%), die 2,540.16 um | floorplan of r1, e3f8782 |
| Setup slack, every mode and corner | at least 0 | -1.830 ns in `func` at the slow corner (182 endpoints, TNS -117.1 ns); `shift` and the other corners meet | sign-off of r1 with clock names fixed, 1c2e9cf |
| Hold slack, every mode and corner | at least 0 | `func` -0.018 ns slow, -0.020 typical, -0.079 fast (99 endpoints); `shift` -0.348, -0.298, -0.285 ns at `scan_in[3]` | sign-off of r1 with clock names fixed, 1c2e9cf |
| Core clock insertion delay from the pad | at most 3.5 ns | 3.099 to 4.118 ns slow, 1.974 to 2.788 typical, 1.327 to 1.989 fast | scripts/clock_tree.sh on r1 |
| Clock skew, register and SRAM clock pins | within 0.6 ns | 1.019 ns slow, 0.814 typical, 0.662 fast | scripts/clock_tree.sh on r1 |
| RTL line and branch coverage | at least 90% | 98.6% lines, 98.2% branches | sign-off coverage of r1, 4d2aadf |
| Static IR drop at 1.25 times full load | under 2% per rail (1.6% at full load) | 0.243% VDD (2.92 mV), 0.206% VSS at full load (38.6 mW, typical corner) | sign-off of r1 with clock names fixed, 1c2e9cf |
| Idle standard-cell power | at most 15% of full load | 23.1% (9.00 of 38.89 mW) | scripts/power_windows.py on r1, typical corner |
| Six channels standard-cell power | at most 40% of full load | 43.1% (16.75 mW); spread six channels 58.1% (22.58 mW) | scripts/power_windows.py on r1, typical corner |
| DRC, LVS | clean | LVS clean (r1, 4d2aadf); DRC finds only the fill density of Metal3 to Metal5 under 25% in 17 of the 800 um windows over the middle of the core | sign-off drc of r1 with the fill of 0364cc5 |

## State

The sign-off command's `routing` check counts the 24 signal ports as nets
above Metal5, because their pins lie on the bond pads' TopMetal2. That item is
listed in signoff/pending as a fault of the command for a chip in a pad ring.
In its place, scripts/check_floorplan.py finds every signal wire of r1 on
Metal1 to Metal5 and the router held to Metal2 to Metal5, and LVS finds every
port on its net.

Closed: specification and review table, reference model, RTL of every unit
(frozen), testbench, constraints by mode, scan insertion with four chains that
shift correctly on the routed netlist, the flow to a routed GDS with seal
ring and fill, a whole sign-off run in both modes, and the project's scripts
for cells, gating, floorplan, scan shift, clock insertion and skew, and the
three power windows, each seen to fail on a bad input.

Open, in the order they are to be worked:

- Timing after routing. Nets whose cells lie on both sides of the context
  SRAM detour around it at global route (a 245 um net became 0.21 pF), which
  repair at global route only partly recovers. A floorplan with the context
  SRAM upright between the rings congested its pin channel. Hold misses are
  scan hops between branches. An ECO stage on the routed database
  (flow/eco.tcl, flow/eco_route.tcl) repairs on extracted parasitics and
  reroutes from the guides; its first run is recorded in runs/.
- The clock tree. r1's tree misses insertion and skew after routing. A new
  tree (0b04323) reaches 2.774 to 3.036 ns and 0.262 ns skew at placement, not
  yet routed. Clock slew at the leaves and the `shift` port skew behind the
  test clock multiplexers are open.
- Power. Idle and six-channel ratios miss on r1. The clock network takes
  23.7 of 38.9 mW at full load and 7.1 of 9.0 mW when idle, mostly in
  clock-tree buffers (all `sg13g2_buf_16`) and the always-on trunks.
- The cell count is about twice the plan and above the specification's
  ceiling.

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
scripts on the final database. Stages: `synth`, `floorplan`, `place`,
`tree`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, each also a make
target. Results go to build/, which is not part of the repository.

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS signs the design off. The flow uses Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with NumPy runs the model and the scripts.
