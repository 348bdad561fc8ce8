import os
import re
import subprocess
import time

import pya

build = os.environ["FLOW_BUILD"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
threads = int(os.environ.get("FLOW_THREADS", "4"))
start = time.time()


def log(message):
    print("[%5.0f s] %s" % (time.time() - start, message), flush=True)


# cell layouts, each the gds beside its lef
lefs = open(os.path.join(build, "6_final_lefs.txt")).read().split()
library = pya.Layout()
# the srams share subcells that differ only in text alignment, so the first copy is kept
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for lef in lefs:
    gds = os.path.splitext(lef.replace("/lef/", "/gds/"))[0] + ".gds"
    if os.path.exists(gds):
        library.read(gds, library_options)
        log("cells from " + gds)

# stream the def
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_resolution_mode = 2
config.macro_layouts = [library]
chip = pya.Layout()
chip.read(os.path.join(build, "6_final.def"), options)
top = chip.top_cell()
dbu = chip.dbu
log("def read, %d cells" % chip.cells())

# the sram bit-cell frames are empty in the kit's own layouts too
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)$")
missing = [cell.name for cell in chip.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing))


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return chip.layer(number, datatype)


die = pya.Region(top.shapes(layer(189, 4))).bbox()
if die.empty():
    raise RuntimeError("the def has no die area")
log("die %.2f x %.2f um" % (die.width() * dbu, die.height() * dbu))

# seal ring from the kit's script, flattened into the top cell
seal_file = os.path.join(build, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
sealring = subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r",
                           os.path.join(kit, "libs.tech/klayout/tech/scripts/sealring.py"),
                           "-rd", "width=%.3f" % (die.width() * dbu), "-rd", "height=%.3f" % (die.height() * dbu),
                           "-rd", "offset_x=%.3f" % (die.left * dbu), "-rd", "offset_y=%.3f" % (die.bottom * dbu),
                           "-rd", "output=" + seal_file],
                          env=environment, capture_output=True, text=True)
if sealring.returncode != 0:
    raise RuntimeError("sealring.py failed:\n" + sealring.stdout + sealring.stderr)
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(True)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(chip.layer(info.layer, info.datatype)).insert(seal_top.shapes(index))
edge_seal = pya.Region(top.shapes(layer(39, 0)))
inside_seal = edge_seal.holes()
if inside_seal.is_empty():
    raise RuntimeError("the seal ring has no opening")
log("seal ring from " + seal_file)

# keep-outs: fill stays clear of the seal ring, the pad ring and the srams on every layer, and of
# every cell on the device layers
pad_ring = pya.Region()
srams = pya.Region()
bond_pads = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = chip.cell(instance.cell_index).name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    cells.insert(box)
    if name.startswith("bondpad"):
        bond_pads.insert(box)
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or name.startswith("sg13g2_Corner"):
        pad_ring.insert(box)
    elif name.startswith("RM_IHPSG13_"):
        srams.insert(box)
cells.merge()
metal_area = inside_seal.sized(um(-6.0)) - (pad_ring + srams + bond_pads).sized(um(2.0))
# activ and gatpoly keep 11.2 um from the pad openings (Pad.d1R)
device_area = metal_area - cells.sized(um(2.0)) - bond_pads.sized(um(12.0))
log("fill areas: metal %.3f mm2, device layers %.3f mm2" % (metal_area.area() * dbu * dbu / 1e6,
                                                             device_area.area() * dbu * dbu / 1e6))


def grid(size, pitch, offset, checker=None):
    squares = pya.Region()
    left = die.left + um(offset)
    bottom = die.bottom + um(offset)
    columns = int((die.width() - um(offset)) / um(pitch)) + 1
    rows = int((die.height() - um(offset)) / um(pitch)) + 1
    for column in range(columns):
        x = left + column * um(pitch)
        for row in range(rows):
            if checker is not None and (column + row) % 2 != checker:
                continue
            y = bottom + row * um(pitch)
            squares.insert(pya.Box(x, y, x + um(size), y + um(size)))
    return squares


def tiled(script, inputs, variables, border, receiver):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.tile_size(500.0, 500.0)
    processor.tile_border(border, border)
    processor.dbu = dbu
    processor.frame = pya.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu)
    for name, source in inputs.items():
        processor.input(name, source)
    for name, value in variables.items():
        processor.var(name, value)
    processor.output("result", receiver)
    processor.queue(script)
    processor.execute("fill")


def shapes_of(number, datatypes):
    iterator = pya.Region()
    for datatype in datatypes:
        index = chip.find_layer(number, datatype)
        if index is not None:
            iterator += pya.Region(top.begin_shapes_rec(index))
    return iterator


# fill: a grid of squares clipped to the free area, with pieces narrower than the minimum fill
# width removed; a piece never spans two squares, so fill to fill spacing is at least the grid's gap
fill_script = """
var blocked = metal.sized(space) + nofill;
var free = (area & _tile.sized(border)) - blocked;
var pieces = (squares & free).sized(-half).sized(half);
_output(result, pieces & _tile)
"""
gap_script = """
var blocked = metal.sized(space) + nofill + first.sized(space);
var free = (area & _tile.sized(border)) - blocked;
var pieces = (free.sized(-half).sized(half) & cells).sized(-half).sized(half);
_output(result, pieces & _tile)
"""
density_script = "_output(result, (drawn + fill) & _tile)"


def drop_faults(fill, width):
    fill = fill.merged()
    narrow = fill.width_check(um(width)).polygons() + fill.space_check(um(0.42)).polygons()
    return fill.not_interacting(narrow)


def blockage(number, keep):
    return shapes_of(number, [23, 24]) + shapes_of(160, [0]) + shapes_of(26, [0]).sized(um(keep))


def make_fill(number, squares, area, space, width, keep):
    border = 2 * space + 10.0
    result = pya.Region()
    tiled(fill_script,
          {"metal": pya.RecursiveShapeIterator(chip, top, [layer(number, 0), layer(number, 2)]),
           "area": area, "squares": squares, "nofill": blockage(number, keep)},
          {"space": um(space), "half": um(width / 2.0 + 0.01), "border": um(border)},
          border, result)

    # pieces that tiles or wires cut too narrow or too close to a neighbour are dropped whole
    # (M2Fil.a1 and M2Fil.b on the first routed run)
    return drop_faults(result, width)


# gap fill takes what the squares leave, at the deck's minimum of 0.42 um from wires and from the
# squares (MFil.c, MFil.b), and cuts it into cells of 5 um at most (MFil.a2)
def make_gap_fill(number, first, area, width, keep, cell, pitch, offset):
    space = 0.42
    border = 2 * space + 10.0
    result = pya.Region()
    tiled(gap_script,
          {"metal": pya.RecursiveShapeIterator(chip, top, [layer(number, 0), layer(number, 2)]),
           "area": area, "cells": grid(cell, pitch, offset), "nofill": blockage(number, keep), "first": first},
          {"space": um(space), "half": um(width / 2.0 + 0.01), "border": um(border)},
          border, result)
    return drop_faults(result, width)


# density windows of 800 um stepped by 400 um from the lower left, plus a last row and column
# flush with the top and right edges, as the deck places them
window = um(800.0)
window_step = um(400.0)


def window_starts(low, high):
    starts = list(range(low, high - window + 1, window_step))
    if starts[-1] + window < high:
        starts.append(high - window)
    return starts


window_x = window_starts(die.left, die.right)
window_y = window_starts(die.bottom, die.top)
cut_x = sorted(set(window_x + [x + window for x in window_x]))
cut_y = sorted(set(window_y + [y + window for y in window_y]))


class Windows(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, region, dbu, clip):
        xs = [tile.left] + [x for x in cut_x if tile.left < x < tile.right] + [tile.right]
        ys = [tile.bottom] + [y for y in cut_y if tile.bottom < y < tile.top] + [tile.top]
        for left, right in zip(xs, xs[1:]):
            for bottom, top_edge in zip(ys, ys[1:]):
                part = pya.Box(left, bottom, right, top_edge)
                self.areas[part] = self.areas.get(part, 0) + region.area(part)

    def ratios(self):
        values = {}
        for x in window_x:
            for y in window_y:
                frame = pya.Box(x, y, x + window, y + window)
                total = sum(area for part, area in self.areas.items() if frame.contains(part.center()))
                values[(x, y)] = total / float(window * window)
        return values


def density(number, fill):
    windows = Windows()
    tiled(density_script, {"drawn": pya.RecursiveShapeIterator(chip, top, [layer(number, 0)]), "fill": fill},
          {}, 0.0, windows)
    return sum(windows.areas.values()) / die.area(), windows.ratios()


report = [("layer", "square", "pitch", "space", "fill mm2", "density", "window min", "window max")]


def add_fill(name, number, patterns, area, width, keep, low, limits, windowed=None, shift=0.0):
    for size, pitch, offset, space, checker in patterns:
        fill = make_fill(number, grid(size, pitch, offset, checker), area, space, width, keep)
        ratio, windows = density(number, fill)
        log("%s fill %.1f um at %.1f um, %.2f um from metal: %d shapes, %.1f%%, window minimum %.1f%%" %
            (name, size, pitch, space, fill.count(), 100 * ratio, 100 * min(windows.values())))
        if ratio >= low:
            break

    if windowed is not None:
        short = pya.Region()
        for (x, y), value in windows.items():
            if value < windowed[0]:
                short.insert(pya.Box(x, y, x + window, y + window))
        if not short.is_empty():
            gaps = make_gap_fill(number, fill, area & short, width, keep, 5.0, 5.42, shift)
            fill = fill + gaps
            ratio, windows = density(number, fill)
            log("%s gap fill in %d short windows: %d shapes, %.1f%%, window minimum %.1f%%" %
                (name, short.count(), gaps.count(), 100 * ratio, 100 * min(windows.values())))
        if not windowed[1] <= min(windows.values()) <= max(windows.values()) <= windowed[2]:
            log("%s window density %.1f%% to %.1f%% is outside the deck's %.0f%% to %.0f%%" %
                (name, 100 * min(windows.values()), 100 * max(windows.values()),
                 100 * windowed[1], 100 * windowed[2]))

    if not limits[0] <= ratio <= limits[1]:
        log("%s density %.1f%% is outside the deck's %.0f%% to %.0f%%" %
            (name, 100 * ratio, 100 * limits[0], 100 * limits[1]))
    top.shapes(layer(number, 22)).insert(fill)
    report.append((name, size, pitch, space, fill.area() * dbu * dbu / 1e6, 100 * ratio,
                   100 * min(windows.values()), 100 * max(windows.values())))


# the deck wants 35% to 60% of every metal up to Metal5 over the die and 25% to 75% in every
# window. The sparsest pattern that reaches 40% is taken, because routing adds wires but takes
# away more fill than it adds. Metal1 has room only between the rails and outside the core, so it
# starts at the denser pattern.
# every window still under 30% after the squares gets gap fill. The dense core of the first routed
# run held Metal3 to Metal5 at 20% to 22%, and 30% leaves a margin over MFil.h for later routes.
metal_patterns = [(3.4, 5.0, 1.0), (4.0, 5.2, 1.0), (4.0, 5.2, 0.6), (4.6, 5.2, 0.5)]
for name, number, shift, first in [("Metal1", 8, 0.0, 1), ("Metal2", 10, 2.5, 0), ("Metal3", 30, 0.0, 0),
                                   ("Metal4", 50, 2.5, 0), ("Metal5", 67, 0.0, 0)]:
    patterns = [(size, pitch, shift, space, None) for size, pitch, space in metal_patterns[first:]]
    add_fill(name, number, patterns, metal_area, 1.0, 1.0, 0.40, (0.35, 0.60), (0.30, 0.25, 0.75), shift)
for name, number, shift in [("TopMetal1", 126, 0.0), ("TopMetal2", 134, 6.0)]:
    add_fill(name, number, [(9.0, 12.1, shift, 3.0, None)], metal_area, 5.0, 4.9, 0.30, (0.25, 0.70))

# activ and gatpoly share a checkerboard of 4.4 um cells and never overlap (GFil.j)
add_fill("Activ", 1, [(3.9, 4.4, 1.25, 0.42, 0)], device_area, 1.0, 1.1, 0.35, (0.35, 0.55))
add_fill("GatPoly", 5, [(3.3, 4.4, 1.55, 1.1, 1)], device_area, 0.7, 1.1, 0.15, (0.15, 1.0))

with open(os.path.join(build, "reports", "gds_fill.rpt"), "w") as file:
    for row in report:
        file.write("%-10s %7s %7s %7s %9s %8s %11s %11s\n" % row if row[0] == "layer" else
                   "%-10s %7.1f %7.1f %7.2f %9.3f %7.1f%% %10.1f%% %10.1f%%\n" % row)

output = os.path.join(build, "6_final.gds")
save_options = pya.SaveLayoutOptions()
save_options.write_context_info = False
chip.write(output, save_options)
log("written " + output)
