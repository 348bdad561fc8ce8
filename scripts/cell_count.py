#!/usr/bin/env python3
"""Standard cells per unit of Barbizon-VTL, from a hierarchical netlist or a Yosys stat report.

Buffers, delay cells, ties and physical cells are counted aside. The module reader
below is shared with gated_flops.py.
"""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

# unit, modules, planned cells per instance
UNITS = [
    ("capture", ["bz_capture"], 1500),
    ("lane", ["bz_lane"], 2700),
    ("arbiter", ["bz_arbiter"], None),
    ("discriminator", ["bz_disc"], 3000),
    ("navigation filter", ["bz_nav"], 11500),
    ("spoof monitor", ["bz_spoof"], 2500),
    ("spi and timing", ["bz_spi", "bz_regs", "bz_time", "bz_clock_control"], 1500),
]

ASIDE = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|tiehi|tielo)$")
PHYSICAL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$|.*tapcell.*", re.IGNORECASE)
PADS = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)$|bondpad\w*$")
MACROS = re.compile(r"RM_IHPSG13_\w+$")


def base_name(module):
    """Module name without the elaborator's suffixes (bz_lane$top.u_core.u_lane_0, $paramod$x\\bz_lane\\LANE=1)."""
    name = module.lstrip("\\")
    if name.startswith("$paramod"):
        parts = name.split("\\")
        name = parts[1] if len(parts) > 1 else name
    return name.split("$")[0]


# verilog netlist reader

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        yield ("name" if kind in ("escaped", "word") else kind), value


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("name", "endmodule"):
            yield [token]
            statement = []
            continue
        statement.append(token)
        if token == ("punct", ";"):
            yield statement
            statement = []


def parse_range(items, position):
    """Reads [msb:lsb] at position; returns (range or None, next position)."""
    if position < len(items) and items[position] == ("punct", "["):
        msb = int(items[position + 1][1])
        lsb = int(items[position + 3][1])
        return (msb, lsb), position + 5
    return None, position


def skip_parameters(items, position):
    if position < len(items) and items[position] == ("punct", "#"):
        depth = 0
        position += 1
        while True:
            value = items[position]
            if value == ("punct", "("):
                depth += 1
            elif value == ("punct", ")"):
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
    return position


def parse_header(module, statement):
    direction = None
    bounds = None
    position = skip_parameters(statement, 2)
    while position < len(statement):
        kind, value = statement[position]
        if kind == "name" and value in ("input", "output", "inout"):
            direction = value
            bounds = None
        elif value == "[":
            bounds, position = parse_range(statement, position)
            continue
        elif kind == "name" and value not in DECLARATIONS and value not in ("logic", "signed"):
            module.ports.append(value)
            if direction:
                module.directions[value] = direction
                if bounds:
                    module.ranges[value] = bounds
        position += 1


def read_verilog(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(Path(path).read_text()):
            head = statement[0][1]
            if head == "module":
                module = Module(statement[1][1])
                modules[module.name] = module
                parse_header(module, statement)
            elif head == "endmodule":
                module = None
            elif module is None or head in ("parameter", "localparam", "defparam", "genvar"):
                continue
            elif head in DECLARATIONS:
                position = 1
                if position < len(statement) and statement[position][1] == "signed":
                    position += 1
                bounds, position = parse_range(statement, position)
                for kind, value in statement[position:]:
                    if kind != "name":
                        continue
                    if head in ("input", "output", "inout"):
                        module.directions[value] = head
                    if bounds:
                        module.ranges[value] = bounds
            elif head == "assign":
                equals = statement.index(("punct", "="))
                module.assigns.append((statement[1:equals], statement[equals + 1:-1]))
            else:
                parse_instance(module, statement)
    return modules


def parse_instance(module, statement):
    cell = statement[0][1]
    position = skip_parameters(statement, 1)
    name = statement[position][1]
    position += 1
    if statement[position] == ("punct", "["):
        name += "[" + statement[position + 1][1] + "]"
        position += 3
    connections = {}
    # .PIN(expression), ...
    while position < len(statement):
        if statement[position] == ("punct", ".") and statement[position + 2] == ("punct", "("):
            pin = statement[position + 1][1]
            depth = 1
            end = position + 3
            while depth:
                value = statement[end]
                if value == ("punct", "("):
                    depth += 1
                elif value == ("punct", ")"):
                    depth -= 1
                end += 1
            connections[pin] = statement[position + 3:end - 1]
            position = end
        else:
            position += 1
    module.instances.append((cell, name, connections))


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x" * width
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


def expression_bits(module, items):
    """Bit names (most significant first) of a connection expression."""
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "punct" and value in "{},":
            if value == "{" and position + 2 < len(items) and items[position + 1][0] == "number" \
                    and items[position + 2] == ("punct", "{"):
                count = int(items[position + 1][1])
                depth = 1
                end = position + 3
                while depth:
                    if items[end] == ("punct", "{"):
                        depth += 1
                    elif items[end] == ("punct", "}"):
                        depth -= 1
                    end += 1
                bits.extend(expression_bits(module, items[position + 3:end - 1]) * count)
                position = end + 1
                continue
            position += 1
            continue
        if kind == "number":
            bits.extend(constant_bits(value))
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == ("punct", "["):
            first = int(items[position + 2][1])
            if items[position + 3] == ("punct", ":"):
                second = int(items[position + 4][1])
                step = -1 if first >= second else 1
                bits.extend(f"{value}[{i}]" for i in range(first, second + step, step))
                position += 6
            else:
                bits.append(f"{value}[{first}]")
                position += 4
            continue
        bits.extend(module.bits(value))
        position += 1
    return bits


def find_top(modules, top=None):
    if top:
        return top
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise SystemExit(f"cannot tell the top module among {roots}; name it with --top")
    return roots[0]


# yosys stat report reader

STAT_WORDS = {"wires", "bits", "ports", "cells", "submodules", "memories", "processes"}


def read_stat(path):
    """Module -> Counter of cell and submodule types, from the text of Yosys 'stat'."""
    counts = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"\s*=== (.+) ===\s*$", line)
        if header:
            name = header.group(1).lstrip("\\")
            current = None if name == "design hierarchy" else counts.setdefault(name, Counter())
            continue
        entry = re.match(r"\s+(\d+)\s+(?:\S+\s+)?(\S+)\s*$", line)
        if current is not None and entry and entry.group(2) not in STAT_WORDS:
            current[entry.group(2).lstrip("\\")] += int(entry.group(1))
    return counts


def counts_from_netlist(modules):
    return {name: Counter(cell for cell, _, _ in module.instances) for name, module in modules.items()}


# counting

def unit_of(module_name):
    base = base_name(module_name)
    for unit, names, _ in UNITS:
        if base in names:
            return unit
    return None


def classify(cell):
    if MACROS.match(cell):
        return "macro"
    if PADS.match(cell):
        return "pad"
    if PHYSICAL.match(cell):
        return "physical"
    if ASIDE.match(cell):
        return "aside"
    return "logic"


def tally(counts, top):
    """Per unit: instances and Counter of classes; cells outside any unit go to 'top level'."""
    units = {}

    def walk(module_name, unit, multiplicity):
        for cell, count in counts[module_name].items():
            if cell in counts:
                child_unit = unit or unit_of(cell)
                if child_unit and not unit:
                    units.setdefault(child_unit, {"instances": 0, "cells": Counter()})
                    units[child_unit]["instances"] += multiplicity * count
                walk(cell, child_unit, multiplicity * count)
            else:
                entry = units.setdefault(unit or "top level", {"instances": 1, "cells": Counter()})
                entry["cells"][classify(cell)] += multiplicity * count

    if top not in counts:
        raise SystemExit(f"top module {top} is not in the netlist")
    walk(top, None, 1)
    return units


def cell_target(limits_path):
    with open(limits_path, "rb") as handle:
        return tomllib.load(handle)["cells"]


def pending_row(path):
    """Reason of the row cell_count in a pending list, or None."""
    if not Path(path).is_file():
        raise SystemExit(f"FAIL: no pending list {path}")
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == "cell_count":
            if len(fields) < 2:
                raise SystemExit(f"FAIL: {path}: row cell_count gives no reason")
            return fields[1].strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", nargs="+", help="hierarchical Verilog netlist(s), or one Yosys stat report (.txt, .rpt, .log)")
    parser.add_argument("--top", default=None)
    parser.add_argument("--limits", default=str(Path(__file__).resolve().parent.parent / "signoff/barbizon.limits.toml"))
    parser.add_argument("--lanes", type=int, default=None, help="lane count that the netlist must hold")
    parser.add_argument("--pending", help="open rows (signoff/pending); a size over the ceiling with a row cell_count "
                        "is reported OPEN, and a row with no miss under it is a failure")
    args = parser.parse_args()

    if len(args.source) == 1 and Path(args.source[0]).suffix in (".txt", ".rpt", ".log"):
        counts = read_stat(args.source[0])
        used = {cell for counter in counts.values() for cell in counter}
        roots = [name for name in counts if name not in used]
        top = args.top or (roots[0] if len(roots) == 1 else None)
        if top is None:
            raise SystemExit(f"cannot tell the top module among {roots}; name it with --top")
    else:
        modules = read_verilog(args.source)
        counts = counts_from_netlist(modules)
        top = find_top(modules, args.top)

    target = cell_target(args.limits)
    ceiling = 1.5 * target
    open_reason = pending_row(args.pending) if args.pending else None
    units = tally(counts, top)
    failures = []

    lanes = units.get("lane", {"instances": 0})["instances"]
    if not 3 <= lanes <= 5:
        failures.append(f"{lanes} lanes, outside 3 to 5")
    if args.lanes is not None and lanes != args.lanes:
        failures.append(f"{lanes} lanes, not {args.lanes}")

    print(f"{'unit':20} {'inst':>4} {'logic':>7} {'plan':>7} {'ratio':>6} {'aside':>6} {'macros':>6}")
    total = Counter()
    for unit, _, planned in UNITS + [("top level", [], None)]:
        entry = units.get(unit)
        if entry is None:
            if unit != "top level":
                failures.append(f"{unit}: no instance in the netlist")
                print(f"{unit:20} {0:>4} {'missing':>7}")
            continue
        cells = entry["cells"]
        instances = entry["instances"] if unit == "lane" else 1
        plan = planned * instances if planned else None
        total.update(cells)
        ratio = f"{cells['logic'] / plan:6.2f}" if plan else f"{'':6}"
        print(f"{unit:20} {entry['instances']:>4} {cells['logic']:>7} {plan or '':>7} {ratio} "
              f"{cells['aside']:>6} {cells['macro']:>6}")
        if plan and cells["logic"] < 0.05 * plan:
            failures.append(f"{unit}: {cells['logic']} logic cells, under 5% of the planned {plan} (logic swept away?)")
        if plan and cells["logic"] > 2 * plan:
            print(f"note: {unit} is over twice its planned size")
    print(f"{'total':20} {'':>4} {total['logic']:>7} {target:>7} "
          f"{total['logic'] / target:6.2f} {total['aside']:>6} {total['macro']:>6}")
    print(f"pads {total['pad']}, physical {total['physical']}")

    # the specification's size, with sign-off's allowance of 1.5 times
    opened = []
    miss = None
    if total["logic"] > ceiling:
        miss = (f"{total['logic']} logic cells, {total['logic'] / target:.2f} times the specification's "
                f"{target}, over the ceiling of {ceiling:.0f}")
    if miss and open_reason:
        opened.append(f"{miss} (open: {open_reason})")
    elif miss:
        failures.append(miss)
    elif open_reason:
        failures.append(f"row cell_count in {args.pending} has no miss under it")

    print(f"logic_cells {total['logic']}")
    for item in opened:
        print(f"OPEN {item}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("cell count " + ("FAIL" if failures else "OPEN" if opened else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
