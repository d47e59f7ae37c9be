#!/usr/bin/env python3
"""Net by net resistance and capacitance of two SPEF files of one layout"""

import argparse
import re
import statistics
import sys


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip() and not line.startswith("*"):
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = None
                else:
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF whose values are the denominators")
    parser.add_argument("other")
    parser.add_argument("--min-capacitance", type=float, default=0.005, help="in the files' unit")
    parser.add_argument("--min-resistance", type=float, default=1.0, help="ohms")
    args = parser.parse_args()

    print(f"spef: reading {args.reference}")
    reference_c, reference_r = read_spef(args.reference)
    print(f"spef: reading {args.other}")
    other_c, other_r = read_spef(args.other)
    common = [net for net in reference_c if net in other_c]
    if not common:
        print("spef: FAIL the two files share no net", file=sys.stderr)
        return 1
    print(f"spef: {len(reference_c)} and {len(other_c)} nets, {len(common)} in both")

    # Compare the raw numbers, so that a capacitance unit scaled per corner
    # does not count
    for label, reference, other, floor in (("capacitance", reference_c, other_c, args.min_capacitance),
                                           ("resistance", reference_r, other_r, args.min_resistance)):
        ratios = [other[net] / reference[net] for net in common if reference[net] > floor]
        if not ratios:
            print(f"spef: FAIL no net with {label} above {floor}", file=sys.stderr)
            return 1
        equal = sum(1 for net in common if other[net] == reference[net])
        print(f"spef: {label} ratio over {len(ratios)} nets: median {statistics.median(ratios):.3f}, "
              f"least {min(ratios):.3f}, most {max(ratios):.3f}; {equal} of {len(common)} nets equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
