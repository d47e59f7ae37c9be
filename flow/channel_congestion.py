#!/usr/bin/env python3
"""Global-route overflow in each macro channel"""

import argparse
import contextlib
import io
import re
import sys

import check_floorplan as floorplan


def read_overflows(path):
    """Each congested gcell of the report as (box, capacity, usage)"""
    cells = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                             text, re.S):
        capacity, usage = int(match.group(1)), int(match.group(2))
        cells.append(([float(value) for value in match.groups()[2:]], capacity, usage))
    return cells


def channels(macros, core, mouth_reach):
    """Each pin channel as (name, box), stretched into the middle by mouth_reach"""
    found = []
    columns = {}
    for key, macro in macros.items():
        columns.setdefault(round(macro["box"][0], 3), []).append((key, macro))
    centre = (core[0] + core[2]) / 2
    for stack in columns.values():
        stack.sort(key=lambda item: -item[1]["box"][1])
        west = stack[0][1]["box"][0] < centre
        x1 = stack[0][1]["box"][0]
        x2 = stack[0][1]["box"][2]
        if west:
            x2 += mouth_reach
        else:
            x1 -= mouth_reach
        edges = [("core", core[3])] + [(key, macro["box"]) for key, macro in stack] + [("core", core[1])]
        for (upper, upper_box), (lower, lower_box) in zip(edges, edges[1:]):
            top = upper_box if upper == "core" else upper_box[1]
            bottom = lower_box if lower == "core" else lower_box[3]
            if top - bottom >= floorplan.CHANNEL_MIN:
                found.append((f"{upper}/{lower}", [x1, bottom, x2, top]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reach", type=float, default=40.0, help="um of the middle counted with each mouth")
    arguments = parser.parse_args()

    settings = floorplan.read_settings(arguments.settings)
    sizes = floorplan.read_lef_sizes(settings["lefs"].values())
    design = floorplan.read_def(arguments.placed, sizes)
    core = floorplan.core_box(design)
    with contextlib.redirect_stdout(io.StringIO()):
        macros = floorplan.find_macros(design, settings, sizes)
    if len(macros) != sum(group[3] for group in settings["groups"]):
        sys.exit("channel_congestion: the macros do not match the settings' groups")
    cells = read_overflows(arguments.report)

    print(f"{'channel':12} {'height um':>9} {'gcells over':>11} {'overflow':>8} {'worst':>5}")
    counted = set()
    for name, box in channels(macros, core, arguments.reach):
        inside = [index for index, (cell, _, _) in enumerate(cells)
                  if box[0] <= (cell[0] + cell[2]) / 2 <= box[2] and box[1] <= (cell[1] + cell[3]) / 2 <= box[3]]
        counted.update(inside)
        overflow = [cells[index][2] - cells[index][1] for index in inside]
        print(f"{name:12} {box[3] - box[1]:9.1f} {len(inside):11d} {sum(overflow):8d} {max(overflow, default=0):5d}")
    rest = [usage - capacity for index, (_, capacity, usage) in enumerate(cells) if index not in counted]
    print(f"{'elsewhere':12} {'':9} {len(rest):11d} {sum(rest):8d} {max(rest, default=0):5d}")


if __name__ == "__main__":
    main()
