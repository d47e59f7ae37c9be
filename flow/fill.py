#!/usr/bin/env python3
"""Density fill of the final GDS"""

import argparse
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

MACRO_PREFIX = "RM_IHPSG13_"
TRANS = (26, 0)

# Fill per layer: fill layer, passes of (square side, pitch), keep-outs as
# (layer, distance), whether the SRAM outlines are kept free, and the space
# between fill squares.  Each pass fills what the one before left, so that
# smaller squares reach the narrow gaps.  A pass may shift its grid by an
# offset in both directions.  Sides lie within the kit's fill
# widths (1 to 5 um, TopMetal1 5 to 10 um), and the distances are the fill
# rules' own plus a little.
FILLS = {
    "Activ": ((1, 22), [(1.0, 1.42)],
              [((1, 0), 0.43), ((1, 23), 0.0), ((5, 0), 1.11), ((6, 0), 1.11), ((31, 0), 1.01),
               ((32, 0), 1.01), ((46, 21), 1.51), (TRANS, 1.01)], True, 0.42),
    "Metal1": ((8, 22), [(1.6, 2.02), (1.0, 1.42)], [((8, 0), 0.45), ((8, 2), 0.45), ((8, 23), 0.0), (TRANS, 1.01)],
               True, 0.42),
    "Metal2": ((10, 22), [(1.6, 2.02), (1.0, 1.42), (1.0, 1.42, 0.71)],
               [((10, 0), 0.45), ((10, 2), 0.45), ((10, 23), 0.0), (TRANS, 1.01)], True, 0.42),
    "Metal3": ((30, 22), [(1.6, 2.02), (1.0, 1.42)],
               [((30, 0), 0.5), ((30, 2), 0.5), ((30, 23), 0.0), (TRANS, 1.01)], True, 0.42),
    "Metal4": ((50, 22), [(1.6, 2.02), (1.0, 1.42)],
               [((50, 0), 0.5), ((50, 2), 0.5), ((50, 23), 0.0), (TRANS, 1.01)], True, 0.42),
    "Metal5": ((67, 22), [(1.6, 2.2)], [((67, 0), 0.8), ((67, 2), 0.8), ((67, 23), 0.0), (TRANS, 1.01)], False, 0.42),
    "TopMetal1": ((126, 22), [(6.0, 9.0)], [((126, 0), 3.5), ((126, 2), 3.5), ((126, 23), 0.0), (TRANS, 4.91)],
                  False, 3.0),
}

# Fill stays this far inside the die, clear of the chip's shapes beyond it
EDGE_MARGIN = 2.0

# Macro shapes reach their outlines, so fill keeps this far from them
MACRO_MARGIN = 1.0


def say(message):
    print(f"fill: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def die_outline(def_path):
    """DIEAREA of the DEF in microns"""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"no DIEAREA in {def_path}")


def shapes(layout, top, layer, skip_macros):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shape_iterator = top.begin_shapes_rec(index)
    if skip_macros:
        shape_iterator.unselect_cells(MACRO_PREFIX + "*")
    region = db.Region(shape_iterator)
    region.merge()
    return region


def fill_layer(job):
    """Lower-left corners of the squares of one layer, in database units"""
    name, gds, top_name, outline = job
    started = time.time()
    _, passes, keepouts, off_macros, space = FILLS[name]
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    dbu = layout.dbu
    die = db.DBox(*outline).to_itype(dbu)
    inner = die.enlarged(-int(round(EDGE_MARGIN / dbu)))

    # Blocked: keep-outs grown by their distances, the die's rim, the macros
    blocked = db.Region(die) - db.Region(inner)
    own_layer = keepouts[0][0]
    for layer, distance in keepouts:
        region = shapes(layout, top, layer, off_macros)
        if layer == own_layer and region.is_empty():
            return name, None, f"layer {layer[0]}/{layer[1]} is empty"
        blocked += region.sized(int(round(distance / dbu))) if distance > 0 else region
    if off_macros:
        macros = db.Region()
        for instance in top.each_inst():
            if instance.cell.name.startswith(MACRO_PREFIX):
                macros.insert(instance.bbox())
        if macros.is_empty():
            return name, None, "no SRAM macro in the top cell"
        blocked += macros.sized(int(round(MACRO_MARGIN / dbu)))
    blocked.merge()

    # Squares on each pass's pitch from the die's corner that overlap nothing blocked
    placed = []
    for side, pitch, *offset in passes:
        size = int(round(side / dbu))
        step = int(round(pitch / dbu))
        shift = int(round(offset[0] / dbu)) if offset else 0
        origin = inner.p1 + db.Vector(shift, shift)
        columns = (inner.width() - shift - size) // step + 1
        rows = (inner.height() - shift - size) // step + 1
        covered = blocked.rasterize(origin, db.Vector(step, step), db.Vector(size, size), columns, rows)
        corners = [(origin.x + column * step, origin.y + row * step)
                   for row in range(rows) for column in range(columns) if covered[row][column] == 0.0]
        placed.append((side, pitch, corners))
        squares = db.Region()
        for x, y in corners:
            squares.insert(db.Box(x, y, x + size, y + size))
        blocked += squares.sized(int(round(space / dbu)))
    return name, placed, f"{time.time() - started:.0f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outline = die_outline(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    die_area = (outline[2] - outline[0]) * (outline[3] - outline[1])
    say(f"die {outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um, {len(FILLS)} layers, "
        f"{args.jobs} processes")

    # Work out each layer's squares in a process of its own
    jobs = [(name, args.gds, args.top, outline) for name in FILLS]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(fill_layer, jobs))

    # Draw the squares into the top cell
    for name, placed, note in results:
        if placed is None:
            fail(f"{name}: {note}")
        target = top.shapes(layout.layer(*FILLS[name][0]))
        for side, pitch, corners in placed:
            if not corners:
                fail(f"{name}: no square of {side:g} um fitted")
            size = int(round(side / dbu))
            for x, y in corners:
                target.insert(db.Box(x, y, x + size, y + size))
            say(f"{name}: {len(corners)} squares of {side:g} um at {pitch:g} um, "
                f"{100.0 * len(corners) * side * side / die_area:.2f}% of the die")
        say(f"{name}: {note}")

    # Write without dates, so that a rebuild gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    say(f"{args.output} written")


if __name__ == "__main__":
    main()
