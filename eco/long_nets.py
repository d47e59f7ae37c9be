#!/usr/bin/env python3
"""Long-net check of the binding: no net that the change draws may span more
than the bound at which the specification asks for an inverter pair on the
way. It reads the binding's estimates (net_estimates.csv), in which a pair
splits a net into two."""

import argparse
import csv
import sys
from pathlib import Path


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimates", help="net_estimates.csv of the binding")
    parser.add_argument("--bound-um", type=float, default=450.0, help="span over which a net needs an inverter pair")
    args = parser.parse_args(argv)

    path = Path(args.estimates)
    if not path.is_file():
        print(f"own long_nets: FAIL, no {path}")
        return 1
    rows = list(csv.DictReader(path.read_text().splitlines()))
    if not rows:
        print(f"own long_nets: FAIL, {path} lists no nets")
        return 1
    spans = []
    for row in rows:
        try:
            spans.append((float(row["span_um"]), row["net"]))
        except (KeyError, TypeError, ValueError):
            print(f"own long_nets: FAIL, unparsed row of {path}: {row}")
            return 1
    spans.sort(reverse=True)
    over = [(span, net) for span, net in spans if span > args.bound_um]
    if over:
        print(f"own long_nets: FAIL, {len(over)} of {len(spans)} nets span over {args.bound_um:.0f} um without "
              f"an inverter pair, longest {over[0][1]} {over[0][0]:.0f} um: "
              + ", ".join(f"{net} {span:.0f}" for span, net in over))
        return 1
    print(f"own long_nets: PASS, {len(spans)} nets, longest {spans[0][1]} {spans[0][0]:.0f} um, "
          f"bound {args.bound_um:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
