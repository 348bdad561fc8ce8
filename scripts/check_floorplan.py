#!/usr/bin/env python3
"""Holds a floorplanned or placed Barbizon-VTL database and the flow's settings to the floorplan targets.

The design (.odb, or .def with the kit's LEFs) is read through 'openroad -python'.
Targets come from the floorplan of the specification; --expect FILE.toml overrides them.
"""

import argparse
import copy
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

TARGETS = {
    "utilization": 0.53,
    "utilization_tolerance": 0.03,
    "square_tolerance_um": 1.0,
    "min_core_side_um": 1550.0,
    "edge_tolerance_um": 1.0,
    "pad_count": 48,
    # role: orientation, core edges it must touch (none: clear of every edge), side its pins face, keep-out
    "macros": {
        "ring0": {"orient": "R0", "edges": ["north"], "faces": "south", "halo_um": 10.0},
        "ring1": {"orient": "R0", "edges": ["north"], "faces": "south", "halo_um": 10.0},
        "context": {"orient": "R90", "edges": ["west"], "faces": "east", "halo_um": 10.0},
        "filter": {"orient": "R90", "edges": ["west"], "faces": "east", "halo_um": 10.0},
        "history0": {"orient": "R270", "edges": ["east"], "faces": "west", "halo_um": 10.0},
        "monitor": {"orient": "R270", "edges": ["east"], "faces": "west", "halo_um": 10.0},
        "history1": {"orient": "MX", "edges": ["south"], "faces": "north", "halo_um": 10.0},
        "history2": {"orient": "MX", "edges": ["south", "east"], "faces": "north", "halo_um": 10.0},
    },
    # (west or south one, east or north one, least gap): ring0 west of ring1 and so on
    "macro_order": [
        {"first": "ring0", "second": "ring1", "axis": "x", "gap_um": 0.0},
        {"first": "filter", "second": "context", "axis": "y", "gap_um": 10.0},
        {"first": "history1", "second": "history2", "axis": "x", "gap_um": 10.0},
        {"first": "monitor", "second": "history0", "axis": "y", "gap_um": 10.0},
    ],
    "pads": {
        "south": ["clk_core", "rst_n", "test_mode", "scan_en"],
        "west": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n", "pps", "scan_in[0]", "scan_out[0]"],
        "north": ["scan_in[1]", "scan_out[1]", "scan_in[2]", "scan_out[2]"],
        "east": ["fe_clk", "fe_i[0]", "fe_i[1]", "fe_q[0]", "fe_q[1]", "fe_en", "scan_in[3]", "scan_out[3]"],
    },
    "clock_pad": {"port": "clk_core", "edge": "south", "end": "west"},
    "supply_pads": {
        "south": {"sg13g2_IOPadVdd": 3, "sg13g2_IOPadVss": 3, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
        "north": {"sg13g2_IOPadVdd": 3, "sg13g2_IOPadVss": 3, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
        "east": {"sg13g2_IOPadVdd": 0, "sg13g2_IOPadVss": 0, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
        "west": {"sg13g2_IOPadVdd": 0, "sg13g2_IOPadVss": 0, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
    },
    "signal_layers": ["Metal2", "Metal5"],
    "wire_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    "grid_layers": ["Metal5", "TopMetal1", "TopMetal2"],
    "rail_layers": ["Metal1"],
}

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$|tap", re.IGNORECASE)
BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")


# database export, run inside openroad -python

def export(design, output):
    import odb

    db = odb.dbDatabase.create()
    if design.endswith(".odb"):
        odb.read_db(db, design)
    else:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
        lefs = [platform / name for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += sorted(platform.glob("RM_IHPSG13_*.lef"))
        lefs += sorted(lef for lef in (KIT / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef")
                       if not (platform / lef.name).exists())
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), design)
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDefUnits()

    def box(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    data = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "instances": [], "rows": [],
            "blockages": [], "grid_layers": [], "wire_layers": [], "routing_layers": []}
    for row in block.getRows():
        data["rows"].append(box(row.getBBox()))
    for blockage in block.getBlockages():
        data["blockages"].append(box(blockage.getBBox()))
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "type": master.getType(),
                 "block": bool(master.isBlock()), "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED"),
                 "box": box(inst.getBBox()), "orient": inst.getOrient()}
        if master.isBlock():
            pins = []
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins.append(box(iterm.getBBox()))
            entry["pins"] = pins
        if master.getName().startswith("sg13g2_IOPad"):
            ports = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    ports += [bterm.getName() for bterm in net.getBTerms()]
            entry["ports"] = ports
        data["instances"].append(entry)

    grid = set()
    wires = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        grid.add(shape.getTechLayer().getName())
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    wires.add(layer.getName())

    # sram supply pins on Metal4 and the grid's vias that land on them
    landings = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        via = shape.getBlockVia() or shape.getTechVia()
                        if via.getBottomLayer().getName() == "Metal4":
                            landings.setdefault(net.getName(), []).append(box(shape))
    for entry, inst in zip(data["instances"], block.getInsts()):
        if not entry["block"]:
            continue
        supply = []
        frame = box(inst.getBBox())
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            vias = landings.get(iterm.getNet().getName(), [])
            pins = fed = 0
            for mpin in iterm.getMTerm().getMPins():
                pins += 1
                for geometry in mpin.getGeometry():
                    shape = placed_shape(frame, inst.getOrient(), box(geometry))
                    if any(area(overlap(shape, via)) > 0 for via in vias):
                        fed += 1
                        break
            supply.append({"pin": iterm.getMTerm().getName(), "pins": pins, "fed": fed})
        entry["supply"] = supply

    data["grid_layers"] = sorted(grid)
    data["wire_layers"] = sorted(wires)
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    if high > 0:
        data["routing_layers"] = [tech.findRoutingLayer(low).getName(), tech.findRoutingLayer(high).getName()]
    Path(output).write_text(json.dumps(data))


def placed_shape(frame, orient, shape):
    """A master's shape in die coordinates, for an instance whose outline is frame."""
    x0, y0, x1, y1 = frame
    a, b, c, d = shape
    return {
        "R0": [x0 + a, y0 + b, x0 + c, y0 + d],
        "MX": [x0 + a, y1 - d, x0 + c, y1 - b],
        "MY": [x1 - c, y0 + b, x1 - a, y0 + d],
        "R180": [x1 - c, y1 - d, x1 - a, y1 - b],
        "R90": [x1 - d, y0 + a, x1 - b, y0 + c],
        "R270": [x0 + b, y1 - c, x0 + d, y1 - a],
    }[orient]


def load(design):
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "design.json"
        command = ["openroad", "-python", "-exit", __file__, "--export", output, design]
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
        if result.returncode or not output.exists():
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit(f"openroad could not read {design}")
        return json.loads(output.read_text())


# geometry

def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(first, second):
    return [max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])]


def grow(rect, margin):
    return [rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin]


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def nearest_edge(rect, outline):
    x, y = centre(rect)
    distances = {"west": x - outline[0], "east": outline[2] - x, "south": y - outline[1], "north": outline[3] - y}
    return min(distances, key=distances.get)


def touches(rect, outline, edge, tolerance):
    index = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
    return abs(rect[index] - outline[index]) <= tolerance


def pin_side(instance):
    """Side of the instance's outline nearest to the centroid of its signal pins."""
    pins = instance.get("pins") or []
    if not pins:
        return None
    xs = [centre(pin)[0] for pin in pins]
    ys = [centre(pin)[1] for pin in pins]
    point = (sum(xs) / len(xs), sum(ys) / len(ys))
    return nearest_edge([point[0], point[1], point[0], point[1]], instance["box"])


def covered(rect, blockages):
    return any(blockage[0] <= rect[0] + 1e-6 and blockage[1] <= rect[1] + 1e-6
               and blockage[2] >= rect[2] - 1e-6 and blockage[3] >= rect[3] - 1e-6 for blockage in blockages)


# checks

def find_macros(instances):
    """SRAM roles from their masters and names, as the floorplan script finds them."""
    found = {"rings": [], "histories": [], "contexts": [], "filters": [], "monitors": []}
    for instance in instances:
        master, name = instance["master"], instance["name"]
        if master.startswith("RM_IHPSG13_2P_256x32"):
            found["rings"].append(instance)
        elif master.startswith("RM_IHPSG13_1P_256x48"):
            found["filters"].append(instance)
        elif master.startswith("RM_IHPSG13_1P_256x32"):
            found["monitors"].append(instance)
        elif master.startswith("RM_IHPSG13_1P_256x64"):
            found["histories" if re.search("hist", name, re.IGNORECASE) else "contexts"].append(instance)

    def natural(instance):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", instance["name"])]

    roles = {}
    for kind, prefix in (("rings", "ring"), ("histories", "history")):
        for index, instance in enumerate(sorted(found[kind], key=natural)):
            roles[f"{prefix}{index}"] = instance
    for kind, role in (("contexts", "context"), ("filters", "filter"), ("monitors", "monitor")):
        if len(found[kind]) == 1:
            roles[role] = found[kind][0]
        elif found[kind]:
            for index, instance in enumerate(sorted(found[kind], key=natural)):
                roles[f"{role}{index}"] = instance
    return roles


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failures += not ok

    def note(self, text):
        print(f"note: {text}")


def check_outline(design, targets, report):
    core = design["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    report.item(abs(width - height) <= targets["square_tolerance_um"], "core/square",
                f"{width:.2f} x {height:.2f} um")
    report.item(min(width, height) >= targets["min_core_side_um"], "core/side",
                f"{min(width, height):.2f} um, at least {targets['min_core_side_um']:.0f} for the east stack")

    cells = logic = macros = 0.0
    for instance in design["instances"]:
        size = area(instance["box"])
        if instance["block"]:
            macros += size
        elif instance["type"].startswith("CORE") and not instance["type"].startswith(PHYSICAL_TYPES) \
                and not PHYSICAL_NAMES.search(instance["master"]):
            cells += size
            if not BUFFERS.match(instance["master"]):
                logic += size
    core_area = area(core)
    utilization = (logic + macros) / core_area
    low = targets["utilization"] - targets["utilization_tolerance"]
    high = targets["utilization"] + targets["utilization_tolerance"]
    report.item(low <= utilization <= high, "core/utilization",
                f"{utilization:.1%} of the core in logic cells and SRAMs (target {targets['utilization']:.0%}, "
                f"{low:.0%} to {high:.0%}); {(cells + macros) / core_area:.1%} with buffers")


def check_macros(design, targets, report):
    core = design["core"]
    roles = find_macros(design["instances"])
    placed_cells = [i for i in design["instances"] if not i["block"] and i["placed"]
                    and not i["master"].startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))]
    tolerance = targets["edge_tolerance_um"]
    for role, want in targets["macros"].items():
        instance = roles.get(role)
        if instance is None:
            report.item(False, f"macro/{role}", "not found")
            continue
        rect = instance["box"]
        report.item(instance["orient"] == want["orient"], f"macro/{role}/orient",
                    f"{instance['name']} is {instance['orient']}, plan {want['orient']}")
        edges = [edge for edge in ("north", "south", "east", "west") if touches(rect, core, edge, tolerance)]
        on_plan = set(want["edges"]) <= set(edges) if want["edges"] else not edges
        report.item(on_plan, f"macro/{role}/edge",
                    f"on {', '.join(edges) or 'no'} core edge, plan {', '.join(want['edges']) or 'none'}")
        side = pin_side(instance)
        report.item(side == want["faces"], f"macro/{role}/pins", f"pins face {side}, plan {want['faces']}")
        for supply in instance.get("supply", []):
            report.item(supply["pins"] > 0 and supply["fed"] == supply["pins"], f"macro/{role}/grid/{supply['pin']}",
                        f"{supply['fed']} of {supply['pins']} supply pins meet a grid via")

        keep_out = grow(rect, want["halo_um"] - 1e-3)
        if placed_cells:
            inside = [cell["name"] for cell in placed_cells if area(overlap(cell["box"], keep_out)) > 0]
            report.item(not inside, f"macro/{role}/keep_out",
                        f"{len(inside)} cells within {want['halo_um']:.0f} um" + (f" ({', '.join(inside[:3])})" if inside else ""))
        else:
            open_rows = [row for row in design["rows"]
                         if area(overlap(row, keep_out)) > 0 and not covered(overlap(row, keep_out), design["blockages"])]
            report.item(not open_rows, f"macro/{role}/keep_out",
                        f"{len(open_rows)} rows reach within {want['halo_um']:.0f} um outside a blockage (not placed yet)")

    for order in targets["macro_order"]:
        first, second = roles.get(order["first"]), roles.get(order["second"])
        if first is None or second is None:
            report.item(False, f"macro/order/{order['first']}-{order['second']}", "SRAM missing")
            continue
        if order["axis"] == "x":
            gap = second["box"][0] - first["box"][2]
        else:
            gap = second["box"][1] - first["box"][3]
        direction = "west of" if order["axis"] == "x" else "south of"
        report.item(gap >= order["gap_um"] - 1e-3, f"macro/order/{order['first']}-{order['second']}",
                    f"{order['first']} {direction} {order['second']} by {gap:.2f} um, at least {order['gap_um']:.0f}")

    extra = sorted(set(roles) - set(targets["macros"]))
    report.item(not extra, "macro/count", f"{len(roles)} SRAMs" + (f", unplanned: {', '.join(extra)}" if extra else ""))


def check_pads(design, targets, report):
    die = design["die"]
    pads = [i for i in design["instances"] if i["master"].startswith("sg13g2_IOPad")]
    report.item(len(pads) == targets["pad_count"], "pads/count", f"{len(pads)} pads, plan {targets['pad_count']}")
    by_port = {}
    for pad in pads:
        for port in pad.get("ports", []):
            by_port[port] = pad
    for edge, ports in targets["pads"].items():
        for port in ports:
            pad = by_port.get(port)
            if pad is None:
                report.item(False, f"pads/{port}", "no pad found on the port's net")
                continue
            side = nearest_edge(pad["box"], die)
            report.item(side == edge, f"pads/{port}", f"{pad['name']} on the {side} edge, plan {edge}")

    clock = targets["clock_pad"]
    pad = by_port.get(clock["port"])
    on_edge = [p for p in pads if nearest_edge(p["box"], die) == clock["edge"]]
    if pad is not None and on_edge:
        axis = 0 if clock["edge"] in ("south", "north") else 1
        ends = sorted(on_edge, key=lambda p: centre(p["box"])[axis])
        end = ends[0] if clock["end"] in ("west", "south") else ends[-1]
        report.item(end is pad, f"pads/{clock['port']}/end",
                    f"{end['name']} is the {clock['end']}most pad of the {clock['edge']} edge")

    for edge, masters in targets["supply_pads"].items():
        for master, count in masters.items():
            found = sum(1 for p in pads if p["master"] == master and nearest_edge(p["box"], die) == edge)
            report.item(found == count, f"pads/{edge}/{master}", f"{found}, plan {count}")


def check_layers(design, targets, report):
    grid = set(design["grid_layers"])
    if grid:
        allowed = set(targets["grid_layers"]) | set(targets["rail_layers"])
        report.item(set(targets["grid_layers"]) <= grid and grid <= allowed, "grid/layers",
                    f"supply wires on {', '.join(sorted(grid))}, plan {', '.join(targets['grid_layers'])} "
                    f"with {', '.join(targets['rail_layers'])} rails")
    else:
        report.item(False, "grid/layers", "no supply wiring in the database")
    if design["routing_layers"]:
        report.item(design["routing_layers"] == targets["signal_layers"], "routing/database",
                    f"{'-'.join(design['routing_layers'])}, plan {'-'.join(targets['signal_layers'])}")
    if design["wire_layers"]:
        stray = sorted(set(design["wire_layers"]) - set(targets["wire_layers"]))
        report.item(not stray, "routing/wires", "signal wires on " + ", ".join(design["wire_layers"]))


def check_settings(paths, targets, report):
    texts = {path: Path(path).read_text() for path in paths if Path(path).is_file()}
    if not texts:
        report.item(False, "settings", "no flow script to read")
        return
    text = "\n".join(texts.values())

    layers = re.findall(r"set_routing_layers[^\n]*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", text)
    want = targets["signal_layers"]
    report.item(bool(layers) and all(list(pair) == want for pair in layers), "settings/routing_layers",
                f"set_routing_layers -signal {', '.join('-'.join(pair) for pair in layers) or 'not found'}, "
                f"plan {'-'.join(want)}")
    top = re.findall(r"MAX_ROUTING_LAYER\s*\??=\s*(\w+)", text)
    if top:
        report.item(all(layer == want[1] for layer in top), "settings/max_routing_layer", ", ".join(top))

    utilization = re.findall(r"set\s+utilization\s+([\d.]+)|CORE_UTILIZATION\s*\??=\s*([\d.]+)", text)
    values = [float(a or b) / (100 if float(a or b) > 1 else 1) for a, b in utilization]
    report.item(bool(values) and all(abs(v - targets["utilization"]) < 1e-6 for v in values), "settings/utilization",
                f"{', '.join(f'{v:.2f}' for v in values) or 'not found'}, plan {targets['utilization']:.2f}")

    grid = set(re.findall(r"add_pdn_(?:stripe|ring)[^\n]*-layers?\s+\{?([\w ]+)\}?", text))
    grid_layers = {layer for group in grid for layer in group.split()}
    allowed = set(targets["grid_layers"]) | set(targets["rail_layers"])
    report.item(bool(grid_layers) and grid_layers <= allowed and set(targets["grid_layers"]) <= grid_layers,
                "settings/grid_layers", f"{', '.join(sorted(grid_layers)) or 'not found'}")


def merge(base, extra):
    result = copy.deepcopy(base)
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = merge(result[key], value)
        else:
            result[key] = value
    return result


def main():
    if "--export" in sys.argv:
        position = sys.argv.index("--export")
        export(sys.argv[position + 2], sys.argv[position + 1])
        return 0

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="floorplanned, placed or routed .odb, or a .def")
    parser.add_argument("--settings", nargs="*", default=None,
                        help="flow scripts that hold the settings (default: flow/*.tcl, flow/*.mk, Makefile)")
    parser.add_argument("--expect", default=None, help="TOML file whose entries replace the targets")
    args = parser.parse_args()

    targets = TARGETS
    if args.expect:
        with open(args.expect, "rb") as handle:
            targets = merge(TARGETS, tomllib.load(handle))
    settings = args.settings
    if settings is None:
        settings = sorted(glob.glob("flow/*.tcl") + glob.glob("flow/*.mk")) + ["Makefile"]

    design = load(args.design)
    report = Report()
    check_outline(design, targets, report)
    check_macros(design, targets, report)
    check_pads(design, targets, report)
    check_layers(design, targets, report)
    check_settings(settings, targets, report)
    print(f"floorplan check {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
