#!/usr/bin/env python3
"""Scan shift through every chain of the placed netlist, in Icarus."""
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]
EXTRA_BITS = 16
PERIOD = 20


def write_netlist(odb, netlist, build):
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog -remove_cells {{bondpad_70x70}} {netlist}\n")
    subprocess.run(["openroad", "-exit", "-no_splash", str(script)], check=True,
                   stdout=subprocess.DEVNULL, cwd=ROOT)

    # the clock root buffer and its net share a name, which Verilog forbids in one scope
    text = netlist.read_text()
    nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M))
    text = re.sub(r"^(\s*sg13g2_\w+\s+)(\S+)(\s+\()",
                  lambda m: m.group(1) + (m.group(2) + "_cell" if m.group(2) in nets else m.group(2)) + m.group(3),
                  text, flags=re.M)
    netlist.write_text(text)


def cell_models(build):
    # the kit's flops change Q in the same time step as their clock, and a flop behind a
    # deeper clock path (test mux, clock gate) then takes its neighbour's new value: give Q
    # a small delay in a build copy of the models
    source = (KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", source)
    if count == 0:
        sys.exit("scan_shift: no flop outputs found in the cell models")
    models = build / "sg13g2_stdcell_delayed.v"
    models.write_text(delayed)
    return [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", models,
            KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"] + \
        [KIT / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]


def chip_ports(netlist):
    ports = {}
    with open(netlist) as text:
        in_chip = False
        for line in text:
            if line.startswith("module barbizon_chip"):
                in_chip = True
            elif in_chip and line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):0\]\s+)?(\w+);", line) if in_chip else None
            if match:
                ports[match.group(4)] = (match.group(1), int(match.group(3) or 0) + 1)
    return ports


def read_chains(report):
    lengths = {}
    for line in report.read_text().splitlines():
        match = re.match(r"chain (\d+) length\s+(\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return [lengths[k] for k in sorted(lengths)]


def write_bench(build, ports, chains, patterns, cycles):
    fixed = {"clk_core": None, "scan_in": None, "scan_out": None, "scan_en": None,
             "test_mode": "1'b1", "rst_n": "1'b1", "spi_cs_n": "1'b1"}
    declarations = []
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in fixed and fixed[name] is None:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = fixed.get(name, f"{width}'b0")
            connections.append(f"    .{name}({value})")
        else:
            declarations.append(f"  wire {vector}{name};")
            connections.append(f"    .{name}({name})")

    vectors = []
    for cycle in range(cycles):
        bits = "".join(str(patterns[k][cycle]) if cycle < len(patterns[k]) else "0"
                       for k in reversed(range(len(chains))))
        vectors.append(bits)
    (build / "scan_in.mem").write_text("\n".join(vectors) + "\n")

    bench = f"""`timescale 1ns/10ps
module scan_bench;
  reg clk_core = 1'b0;
  reg scan_en = 1'b1;
  reg [3:0] scan_in;
  wire [3:0] scan_out;
  reg [3:0] vectors [0:{cycles - 1}];
  integer cycle;
{chr(10).join(declarations)}

  barbizon_chip dut (
{("," + chr(10)).join(connections)}
  );

  always #{PERIOD // 2} clk_core = ~clk_core;

  // inputs change and outputs are sampled a quarter period after each rising edge
  initial begin
    $readmemb("{build / 'scan_in.mem'}", vectors);
    scan_in = vectors[0];
    #{PERIOD // 4};
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge clk_core);
      #{PERIOD // 4};
      $display("S %b", scan_out);
      if (cycle + 1 < {cycles})
        scan_in = vectors[cycle + 1];
    end

    // outside shift the outputs must be low
    scan_en = 1'b0;
    #1;
    $display("H %b", scan_out);
    $finish;
  end
endmodule
"""
    (build / "scan_bench.v").write_text(bench)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/3_place.odb")
    parser.add_argument("--report", default="build/flow/reports/scan_chains.rpt")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true", help="expect every chain one flop longer, which must fail")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    odb = (ROOT / args.odb).resolve()
    chains = read_chains(ROOT / args.report)
    if len(chains) != 4:
        sys.exit(f"scan_shift: {len(chains)} chains in {args.report}, 4 expected")
    print("chain lengths " + " ".join(str(length) for length in chains) +
          f" (total {sum(chains)}, spread {max(chains) - min(chains)})")
    expected = [length + 1 if args.bad else length for length in chains]

    netlist = build / "netlist.v"
    write_netlist(odb, netlist, build)

    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(length + EXTRA_BITS)] for length in chains]
    cycles = max(2 * length + EXTRA_BITS for length in expected) + 2
    write_bench(build, chip_ports(netlist), chains, patterns, cycles)

    models = cell_models(build)
    executable = build / "scan_bench.vvp"
    compile_log = build / "iverilog.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_bench", "-o", str(executable)] +
                                [str(path) for path in models] + [str(netlist), str(build / "scan_bench.v")],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL: iverilog did not compile the bench, see {compile_log}")
        return 1
    run = subprocess.run(["vvp", "-n", str(executable)], capture_output=True, text=True)
    (build / "vvp.log").write_text(run.stdout + run.stderr)
    samples = [line[2:].strip() for line in run.stdout.splitlines() if line.startswith("S ")]
    held = [line[2:].strip() for line in run.stdout.splitlines() if line.startswith("H ")]
    if len(samples) != cycles or len(held) != 1:
        print(f"FAIL: simulation gave {len(samples)} of {cycles} samples, see {build / 'vvp.log'}")
        return 1

    failures = 0
    for k, length in enumerate(expected):
        # bit i goes in ahead of clock i and is out after clock i + length - 1
        column = [sample[len(chains) - 1 - k] for sample in samples]
        got = column[length - 1:length - 1 + len(patterns[k])]
        want = [str(bit) for bit in patterns[k]]
        errors = [i for i, (a, b) in enumerate(zip(got, want)) if a != b]
        if len(got) != len(want):
            errors.append(len(got))
        status = "PASS" if not errors else f"FAIL ({len(errors)} of {len(want)} bits wrong, first at bit {errors[0]})"
        print(f"chain {k}: length {length}, {len(want)} bits: {status}")
        failures += bool(errors)
    if held[0] != "0000":
        print(f"scan_out with scan_en low: {held[0]}: FAIL")
        failures += 1
    else:
        print("scan_out with scan_en low: 0000: PASS")

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
