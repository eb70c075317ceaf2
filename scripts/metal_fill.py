#!/usr/bin/python3
"""The block's own metal fill.

usage: scripts/metal_fill.py GDS DEF TOPCELL OUT.gds [--report FILE] [--jobs N]

Reads a level's GDS (as flow/gds.py streams it from the routed DEF) and the
same DEF (for the die and the routing blockages of the keep-out), and writes
a copy with metal filler in the kit's filler datatype (LAYER/22) on Metal1 to
Metal5, TopMetal1 and TopMetal2, in the top cell, and the kit's no-fill
marker (LAYER/23) over the part of the die that the block fills, so that a
chip's fill run leaves it alone.

The filler is fitted into the gaps of each layer's own shapes, from the
kit's filler rules (main and extra rule decks, sections on metal and top
metal filler):

  Metal1-5   width 1 to 5 um (the bounding box of a merged filler polygon
             at most 5 um), 0.42 um to other filler and to the layer's metal
  TopMetal   width 5 to 10 um, 3 um to other filler and to the layer's metal

Each layer is filled in passes, from the largest shape to the smallest, each
shape long along the layer's preferred direction. A pass places its shape
wherever it fits, with its pattern's origin moved until no more fit
(KLayout's fill_region_multi), in what the earlier passes left. Shapes of
different pattern origins can come closer to each other than the margin
that the call is given, so each tile's filler is then checked against the
filler spacing, and every shape that takes part in a fault is dropped. The
shapes are cells, placed as instances and arrays in the top cell, so that the
GDS stays small. The die is filled in tiles side by side; a tile fills its
box less half the filler spacing on each side, so that filler of
neighbouring tiles keeps its spacing.

Nothing is filled:
  * in the keep-out (the DEF's routing blockages on Metal1 to Metal5), or
    within KEEPOUT_MARGIN of it, on those layers;
  * inside an SRAM's outline (with SRAM_MARGIN) on each layer that the
    SRAM's own layout uses;
  * within EDGE_MARGIN of the die's edge.
  * on TopMetal2, in channels along the chip's supply straps: the chip
    feeds the block's TopMetal1 straps from TopMetal2 straps, a VDD and VSS
    pair every 100 um at 25 and 75 um (flow/power_sources.py, whose feed
    points sign-off's IR drop uses), so each channel holds a strap of up to
    STRAP_WIDTH with the filler rule's 3 um on either side.
Where the block leaves a layer unfilled (the keep-out), the no-fill marker
leaves it out too, so that the chip may fill it.

Each layer's spacing to the block's own metal (SPACE) can be raised above
the rule's minimum, which keeps the filler farther from the wires (less
capacitance) at the price of density.
"""

import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit (drawing 0, pin 2, filler 22, no-fill 23)
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER, NOFILL, PIN = 22, 23, 2
# preferred directions of the technology LEF
HORIZONTAL = {"Metal1": True, "Metal2": False, "Metal3": True, "Metal4": False, "Metal5": True,
              "TopMetal1": False, "TopMetal2": True}
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# the rules (um): minimum width, maximum bounding box, filler to filler, filler to metal
RULES = {
    "metal": {"min": 1.0, "max": 5.0, "space": 0.42, "to_metal": 0.42},
    "top": {"min": 5.0, "max": 10.0, "space": 3.0, "to_metal": 3.0},
}
# the project's own choices (um)
EDGE_MARGIN = 1.0
KEEPOUT_MARGIN = 1.0
SRAM_MARGIN = 1.0
TILE = 150.0
# the density windows of the kit's deck
WINDOW = 800.0
SRAM = re.compile(r"^RM_IHPSG13_")
# the chip's TopMetal2 supply straps over the block (flow/power_sources.py)
STRAP_PITCH = 100.0
STRAP_OFFSETS = (25.0, 75.0)
STRAP_WIDTH = 10.0
# shapes of each pass, (along the preferred direction, across it), largest first
PASSES = {
    "metal": [(5.0, 2.0), (5.0, 1.0), (3.0, 1.0), (2.0, 1.0), (1.0, 1.0)],
    "top": [(10.0, 10.0), (10.0, 5.0), (5.0, 5.0)],
}
# spacing to the layer's own metal; the rule's minimum unless raised here
SPACE = {}


def kind(layer):
    return "top" if layer.startswith("TopMetal") else "metal"


def read_def(path):
    """Die box and keep-out rectangles (DEF units) from the DEF's header."""
    units = die = None
    keepout = {}
    pattern = re.compile(r"^\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_blockages = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit("metal_fill: FAIL, unreadable DIEAREA: %s" % line.strip())
                die = numbers
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif in_blockages and line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                match = pattern.match(line)
                if match:
                    keepout.setdefault(match.group(1), []).append([int(value) for value in match.groups()[1:]])
            elif line.startswith("SPECIALNETS") or line.startswith("NETS"):
                break
    if units is None or die is None:
        sys.exit("metal_fill: FAIL, no UNITS or DIEAREA in %s" % path)
    return units, die, keepout


# set up by main before the workers fork
STATE = {}


def fill_tile(job):
    """Fill one tile on one layer; returns the instances as plain tuples."""
    name, box = job
    layout = STATE["layout"]
    top = STATE["top"]
    dbu = layout.dbu
    rules = RULES[kind(name)]
    space_metal = SPACE.get(name, rules["to_metal"])
    half = int(round(rules["space"] / 2 / dbu))
    tile = db.Box(*box)
    reach = int(round((space_metal + 1.0) / dbu))
    around = tile.enlarged(reach, reach)
    number = LAYERS[name]
    obstacles = db.Region()
    for datatype in (0, PIN):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec_touching(index, around)
        iterator.unselect_cells(STATE["sram_cells"])
        obstacles.insert(iterator)
    obstacles.merge()
    blocked = obstacles.sized(int(round(space_metal / dbu)))
    blocked += STATE["blocked"][name] & db.Region(around)
    free = db.Region(tile.enlarged(-half, -half)) & STATE["inner"]
    free -= blocked

    scratch = db.Layout()
    scratch.dbu = dbu
    cell = scratch.create_cell("tile")
    horizontal = HORIZONTAL[name]
    gap = int(round(rules["space"] / dbu))
    placed = []
    cells = {}
    for along, across in PASSES[kind(name)]:
        if free.is_empty():
            break
        width, height = (along, across) if horizontal else (across, along)
        w, h = int(round(width / dbu)), int(round(height / dbu))
        shape = scratch.create_cell("F_%d_%d" % (w, h))
        cells[shape.cell_index()] = (w, h)
        remaining = db.Region()
        cell.fill_region_multi(free, shape.cell_index(), db.Box(0, 0, w, h), db.Vector(w + gap, 0), db.Vector(0, h + gap),
                               db.Vector(gap, gap), remaining, db.Box())
        free = remaining
    arrays = []
    for inst in cell.each_inst():
        array = inst.cell_inst
        w, h = cells[array.cell_index]
        arrays.append((w, h, array))
    # Shapes placed with different pattern origins, by the iterations of one
    # pass or by two passes, can come closer than the margin given (down to
    # half of it was seen), so every shape that takes part in a spacing
    # fault among the tile's filler is dropped, and the tile is checked again.
    while True:
        shapes = db.Region()
        for w, h, array in arrays:
            for trans in array.each_trans():
                shapes.insert(db.Box(0, 0, w, h).transformed(trans))
        if shapes.merged().count() != shapes.count():
            raise RuntimeError("filler shapes touch in a %s tile at %s" % (name, tile))
        faults = shapes.space_check(gap)
        if faults.is_empty():
            break
        markers = faults.polygons(1)
        kept = []
        for w, h, array in arrays:
            boxes = [(trans, db.Box(0, 0, w, h).transformed(trans)) for trans in array.each_trans()]
            bad = [trans for trans, box in boxes if not (db.Region(box) & markers).is_empty()]
            if not bad:
                kept.append((w, h, array))
                continue
            for trans, box in boxes:
                if trans not in bad:
                    kept.append((w, h, db.CellInstArray(array.cell_index, trans)))
        if len(kept) == len(arrays) and sum(a.size() for _, _, a in kept) == sum(a.size() for _, _, a in arrays):
            raise RuntimeError("spacing faults in a %s tile that no shape could be dropped for" % name)
        arrays = kept
    for w, h, array in arrays:
        placed.append((w, h, array.trans.disp.x, array.trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return name, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--report", help="density table (text)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated layers to fill")
    parser.add_argument("--space", action="append", default=[],
                        help="LAYER=UM: spacing to the layer's own metal, at least the rule's")
    args = parser.parse_args()
    start = time.time()

    for item in args.space:
        name, _, value = item.partition("=")
        if name not in LAYERS:
            sys.exit("metal_fill: FAIL, unknown layer in --space %s" % item)
        if float(value) < RULES[kind(name)]["to_metal"]:
            sys.exit("metal_fill: FAIL, --space %s is under the rule's %.2f um" % (item, RULES[kind(name)]["to_metal"]))
        SPACE[name] = float(value)
    layers = [name for name in args.layers.split(",") if name]
    for name in layers:
        if name not in LAYERS:
            sys.exit("metal_fill: FAIL, unknown layer %s" % name)

    units, die_def, keepout = read_def(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell)
    if top is None:
        sys.exit("metal_fill: FAIL, no top cell %s in %s" % (args.topcell, args.gds))
    if len(layout.top_cells()) != 1:
        sys.exit("metal_fill: FAIL, %d top cells in %s" % (len(layout.top_cells()), args.gds))
    dbu = layout.dbu
    scale = 1.0 / (units * dbu)
    die = db.Box(*[int(round(value * scale)) for value in die_def])
    if top.bbox() != die:
        sys.exit("metal_fill: FAIL, the top cell's box %s is not the DEF's die %s" % (top.bbox(), die))
    for name, number in LAYERS.items():
        for datatype in (FILLER, NOFILL):
            index = layout.find_layer(number, datatype)
            if index is not None and not top.bbox_per_layer(index).empty():
                sys.exit("metal_fill: FAIL, %s already holds shapes on %d/%d" % (args.gds, number, datatype))
    missing = [name for name in KEEPOUT_LAYERS if name not in keepout]
    if missing:
        sys.exit("metal_fill: FAIL, no keep-out blockage on %s in %s" % (", ".join(missing), args.def_file))

    # SRAMs: outlines of their instances, and the layers that their layouts use
    sram_cells = [cell.cell_index() for cell in layout.each_cell() if SRAM.match(cell.name) and
                  any(parent for parent in cell.each_parent_cell() if parent == top.cell_index())]
    if not sram_cells:
        sys.exit("metal_fill: FAIL, no SRAM instance in %s" % args.topcell)
    sram_outline = {name: db.Region() for name in LAYERS}
    sram_count = 0
    for inst in top.each_inst():
        if inst.cell_index not in sram_cells:
            continue
        sram_count += 1
        for name, number in LAYERS.items():
            index = layout.find_layer(number, 0)
            if index is not None and not inst.cell.bbox_per_layer(index).empty():
                sram_outline[name].insert(inst.bbox())
    margin = int(round(SRAM_MARGIN / dbu))
    blocked = {}
    for name in LAYERS:
        region = sram_outline[name].sized(margin)
        if name in KEEPOUT_LAYERS:
            for rect in keepout[name]:
                box = db.Box(*[int(round(value * scale)) for value in rect])
                region.insert(box.enlarged(int(round(KEEPOUT_MARGIN / dbu)), int(round(KEEPOUT_MARGIN / dbu))))
        if name == "TopMetal2":
            half = int(round((STRAP_WIDTH / 2 + RULES["top"]["to_metal"]) / dbu))
            pitch = int(round(STRAP_PITCH / dbu))
            for offset in STRAP_OFFSETS:
                for y in range(die.bottom + int(round(offset / dbu)), die.top, pitch):
                    region.insert(db.Box(die.left, y - half, die.right, y + half))
        region.merge()
        blocked[name] = region
    edge = int(round(EDGE_MARGIN / dbu))
    inner = db.Region(die.enlarged(-edge, -edge))
    sram_layers = [name for name in LAYERS if not sram_outline[name].is_empty()]
    print("metal_fill: die %.3f x %.3f um, %d SRAMs (%s) on %s" % (
        die.width() * dbu, die.height() * dbu, sram_count, ", ".join(sorted(set(layout.cell(index).name for index in sram_cells))), ", ".join(sram_layers)), flush=True)

    STATE.update(layout=layout, top=top, inner=inner, blocked=blocked, sram_cells=sram_cells)
    step = int(round(TILE / dbu))
    jobs = tiles(die, step, layers)
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(fill_tile, jobs, chunksize=4)

    # the filler cells and their instances in the top cell
    fill_cells = {}
    counts = {name: 0 for name in layers}
    for name, placed in results:
        index = layout.layer(LAYERS[name], FILLER)
        for w, h, x, y, ax, ay, bx, by, na, nb in placed:
            key = (name, w, h)
            if key not in fill_cells:
                cell = layout.create_cell("frer_fill_%s_%dx%d" % (name, w, h))
                cell.shapes(index).insert(db.Box(0, 0, w, h))
                fill_cells[key] = cell.cell_index()
            if na * nb > 1:
                array = db.CellInstArray(fill_cells[key], db.Trans(db.Vector(x, y)), db.Vector(ax, ay), db.Vector(bx, by), na, nb)
            else:
                array = db.CellInstArray(fill_cells[key], db.Trans(db.Vector(x, y)))
            top.insert(array)
            counts[name] += array.size()
    # the no-fill marker: the die, less the keep-out on the layers left unfilled there
    for name in layers:
        marker = db.Region(die)
        if name in KEEPOUT_LAYERS:
            for rect in keepout[name]:
                marker -= db.Region(db.Box(*[int(round(value * scale)) for value in rect]))
        top.shapes(layout.layer(LAYERS[name], NOFILL)).insert(marker)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    for name in layers:
        if counts[name] == 0:
            sys.exit("metal_fill: FAIL, no filler drawn on %s" % name)

    # densities: own metal (drawing, the SRAMs' included), filler and both,
    # over the die and over 800 um windows placed as the kit's density deck
    # places them (a step of 400 um from the lower left, and a last row and
    # column that end on the die's edges)
    size = int(round(WINDOW / dbu))
    windows = [db.Box(x, y, x + size, y + size) for x in window_starts(die.left, die.right, size)
               for y in window_starts(die.bottom, die.top, size)]
    jobs = [(name, (box.left, box.bottom, box.right, box.top)) for name in layers for box in windows]
    jobs += [(name, job[1]) for name in layers for job in tiles(die, step, [name])]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        measured = pool.map(measure, jobs, chunksize=2)
    area = dbu * dbu
    die_area = die.area() * area
    lines = ["%-10s %9s %8s %8s %8s %26s" % ("layer", "shapes", "own %", "fill %", "total %", "worst 800 um window, %")]
    for name in layers:
        own = sum(result[2] for result in measured[len(windows) * len(layers):] if result[0] == name) * area
        fill = sum(result[3] for result in measured[len(windows) * len(layers):] if result[0] == name) * area
        worst = min((result for result in measured[:len(windows) * len(layers)] if result[0] == name),
                    key=lambda result: (result[2] + result[3]) / db.Box(*result[1]).area())
        box = db.Box(*worst[1])
        lines.append("%-10s %9d %8.2f %8.2f %8.2f %8.2f at (%.0f, %.0f)" % (
            name, counts[name], 100 * own / die_area, 100 * fill / die_area, 100 * (own + fill) / die_area,
            100 * (worst[2] + worst[3]) / box.area(), box.left * dbu, box.bottom * dbu))
    for line in lines:
        print("metal_fill: " + line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("metal_fill: %d filler shapes in %d cells, written to %s after %.0f s" % (
        sum(counts.values()), len(fill_cells), args.out, time.time() - start))


def window_starts(low, high, size):
    """Window origins along one axis: every half window from the low edge,
    and one more that ends on the high edge if those leave a strip."""
    half = size // 2
    starts = list(range(low, high - size + 1, half)) or [low]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def tiles(die, step, layers):
    return [(name, (x, y, min(x + step, die.right), min(y + step, die.top)))
            for name in layers for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]


def measure(job):
    """Area of own metal and of filler on one layer inside one box (dbu2)."""
    name, box = job
    layout = STATE["layout"]
    top = STATE["top"]
    clip = db.Box(*box)
    result = []
    for datatype in (0, FILLER):
        index = layout.find_layer(LAYERS[name], datatype)
        region = db.Region()
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, clip))
        region &= db.Region(clip)
        result.append(region.area())
    return name, box, result[0], result[1]


if __name__ == "__main__":
    main()
