#!/usr/bin/env python3
"""Picture of the density fill in one window of the final GDS"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Drawn metal in full colour, its fill in the same colour with a hatch
LAYERS = (
    ("Metal2", 10, 0x3070ff), ("Metal3", 30, 0x20b040), ("Metal4", 50, 0xd08020),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Show only the layers above, in the top cell and below it
    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.clear_layers()
    for name, number, colour in LAYERS:
        for datatype, pattern in ((0, 0), (22, 5)):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/{datatype}@1"
            properties.name = f"{name}{' fill' if datatype else ''}"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(*args.window))
    view.save_image(args.output, 1200, 800)
    print(f"fill picture: {args.output}", flush=True)


if __name__ == "__main__":
    main()
