#!/usr/bin/env python3
"""GDS of the final layout, with the kit's cell and SRAM layouts"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# SRAM layouts reference bit-cell frames that are empty by design
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|"
                           r"POWER_ramtap|TAP|TAP_LR)")


def fail(message):
    print(f"gds: FAIL, {message}", flush=True)
    sys.exit(1)


def def_masters(def_path):
    """Master names of the DEF's components"""
    masters = set()
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="final DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the kit's layouts into one library. The SRAM layouts share their
    # bit-cell frames, so a cell read before is kept and its copy skipped.
    library = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        before = library.cells()
        library.read(path, options)
        print(f"gds: read {path}, {library.cells() - before} new cells", flush=True)
    cells = {cell.name for cell in library.each_cell()}

    # Every master of the DEF must come from a layout, not from its LEF
    masters = def_masters(args.def_path)
    missing = sorted(master for master in masters if master not in cells)
    if missing:
        fail(f"{len(missing)} masters have no layout, such as {', '.join(missing[:5])}")
    print(f"gds: {len(masters)} masters of {args.def_path}, each with a layout", flush=True)

    # Read the DEF with absolute LEF paths, taking each macro from the layouts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = [library]
    config.macro_resolution_mode = 0
    top = db.Layout()
    top.read(args.def_path, options)
    top_cells = [cell for cell in top.top_cells()]
    if len(top_cells) != 1 or top_cells[0].name != args.top:
        fail(f"top cells {[cell.name for cell in top_cells]}, expected {args.top}")

    # Empty cells other than the SRAM frames mean a lost layout
    empty = [cell.name for cell in top.each_cell() if cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name)]
    if empty:
        fail(f"{len(empty)} empty cells, such as {', '.join(empty[:5])}")

    # Write without the library's dates, so that a rebuild gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    top.write(args.output, save_options)
    print(f"gds: {args.output} written, {top.cells()} cells, top {args.top}", flush=True)


if __name__ == "__main__":
    main()
