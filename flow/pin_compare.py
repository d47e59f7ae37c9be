#!/usr/bin/env python3
"""Outline, pins, power taps and grid of a layout against a reference layout"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GRID_LAYERS = ("Metal5", "TopMetal1")


def fail(message):
    print(f"pin compare: FAILED, {message}", file=sys.stderr)
    sys.exit(2)


def read_def(path):
    """Outline, pins and the supply wiring on the grid layers of one DEF"""
    if not path.is_file():
        fail(f"no DEF {path}")
    text = path.read_text()
    outline = re.search(r"^DIEAREA\s+(.*?)\s*;", text, re.M)
    if not outline:
        fail(f"{path}: no DIEAREA")
    pins_block = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not pins_block:
        fail(f"{path}: no PINS section")
    pins = {}
    for entry in pins_block.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+) (\( [-\d ]+ \) \( [-\d ]+ \))", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            fail(f"{path}: pin {name} has no layer shape or placement: {entry[:120]}")
        pins[name] = (layer.group(1), layer.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    if len(pins) != int(pins_block.group(1)):
        fail(f"{path}: {len(pins)} pins read, the PINS section declares {pins_block.group(1)}")
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path}: no SPECIALNETS section")
    grid = defaultdict(list)
    for net in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( [-\d *]+ \) ?)+)",
                                             net):
            if layer in GRID_LAYERS:
                grid[name].append((layer, int(width), " ".join(shape.split())))
    if not any(grid.values()):
        fail(f"{path}: no supply wiring on {', '.join(GRID_LAYERS)}")
    return " ".join(outline.group(1).split()), pins, {name: sorted(shapes) for name, shapes in grid.items()}


def edge_order(pins, outline):
    """Pins of each edge in order along it"""
    numbers = [int(value) for value in re.findall(r"-?\d+", outline)]
    x_low, y_low, x_high, y_high = min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
    edges = defaultdict(list)
    for name, (_, _, x, y, _) in pins.items():
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def read_taps(path):
    if not path.is_file():
        fail(f"no power taps {path}")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="DEF of the reference layout")
    parser.add_argument("--reference-taps", type=Path, help="power_taps.toml of the reference layout")
    parser.add_argument("--taps", type=Path, help="power_taps.toml of the layout")
    parser.add_argument("--no-grid", action="store_true", help="leave the grid out, for a DEF written before routing")
    parser.add_argument("layout", type=Path, help="DEF of the layout")
    args = parser.parse_args()

    print(f"pin compare: {args.layout} against {args.reference}", flush=True)
    reference_outline, reference_pins, reference_grid = read_def(args.reference)
    outline, pins, grid = read_def(args.layout)
    misses = []

    # Outline
    if outline == reference_outline:
        print(f"pass outline: {outline}")
    else:
        misses.append("outline")
        print(f"FAIL outline: {outline}, reference {reference_outline}")

    # Pins: names, layers, shapes, places and orientation
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    moved = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
    if not missing and not extra and not moved:
        print(f"pass pins: {len(pins)} pins on the same layers, shapes and places")
    else:
        misses.append("pins")
        print(f"FAIL pins: {len(missing)} missing, {len(extra)} extra, {len(moved)} moved")
        for name in (missing + extra)[:5]:
            print(f"  {name} only in {'the reference' if name in missing else 'the layout'}")
        for name in moved[:5]:
            print(f"  {name}: {pins[name]}, reference {reference_pins[name]}")

    # Pin order along each edge
    order = edge_order(pins, outline)
    reference_order = edge_order(reference_pins, reference_outline)
    changed = sorted(edge for edge in set(order) | set(reference_order)
                     if order.get(edge) != reference_order.get(edge))
    if not changed:
        print("pass pin order: " + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(order.items())))
    else:
        misses.append("pin order")
        print(f"FAIL pin order: differs on {', '.join(changed)}")

    # Supply taps
    if args.taps or args.reference_taps:
        if not (args.taps and args.reference_taps):
            fail("give both --taps and --reference-taps")
        if read_taps(args.taps) == read_taps(args.reference_taps):
            print("pass power taps: equal")
        else:
            misses.append("power taps")
            print("FAIL power taps: the tap tables differ")

    # Grid straps on Metal5 and TopMetal1
    if not args.no_grid:
        nets = sorted(set(grid) | set(reference_grid))
        differing = [net for net in nets if grid.get(net) != reference_grid.get(net)]
        shapes = sum(len(grid.get(net, [])) for net in nets)
        if not differing:
            print(f"pass grid: {shapes} supply shapes on {' and '.join(GRID_LAYERS)} in {len(nets)} nets")
        else:
            misses.append("grid")
            for net in differing:
                print(f"FAIL grid: net {net} has {len(grid.get(net, []))} shapes on the grid layers, "
                      f"reference {len(reference_grid.get(net, []))}, not all equal")

    if misses:
        print(f"pin compare: FAIL, {', '.join(misses)} differ")
        sys.exit(1)
    print("pin compare: PASS")


if __name__ == "__main__":
    main()
