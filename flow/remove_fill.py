#!/usr/bin/env python3
"""Filled GDS without one layer's fill"""

import argparse
import sys

import klayout.db as db

from fill import FILLS


def say(message):
    print(f"remove fill: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS with the density fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, choices=sorted(FILLS))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        say(f"FAIL, no cell {args.top} in {args.gds}")
        return 1

    # Fill squares lie in the top cell alone, on the layer's fill datatype
    fill_layer = FILLS[args.layer][0]
    index = layout.find_layer(*fill_layer)
    squares = top.shapes(index).size() if index is not None else 0
    if squares == 0:
        say(f"FAIL, no shapes on {fill_layer[0]}/{fill_layer[1]} in {args.top}")
        return 1
    below = sum(1 for _ in top.begin_shapes_rec(index)) - squares
    top.shapes(index).clear()
    say(f"{args.layer}: removed {squares} fill shapes on {fill_layer[0]}/{fill_layer[1]} from {args.top}, "
        f"{below} left in the cells below")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    say(f"{args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
