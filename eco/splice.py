#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
import csv
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    header_end = text.index("\n", start + 1) + 1
    entries = {}
    order = []
    for match in ENTRY.finditer(text, header_end, end):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, header_end, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True, help="CSV of changed nets: net, change")
    parser.add_argument("--take", nargs="+", required=True, help="changes whose nets come from the routed DEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    base = Path(args.base).read_text()
    routed = Path(args.routed).read_text()
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        pattern = rf"\n{section} .*?END {section}\n"
        if re.search(pattern, base, re.S).group(0) != re.search(pattern, routed, re.S).group(0):
            sys.exit(f"splice: FAIL, the {section} sections differ")

    with open(args.nets) as stream:
        wanted = {row["net"] for row in csv.DictReader(stream) if row["change"] in args.take}
    start, header_end, end, base_entries, order = net_entries(base)
    _, _, _, routed_entries, _ = net_entries(routed)

    def db_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    taken = 0
    added = []
    for name in sorted(wanted):
        key = db_name(name) if db_name(name) in routed_entries else name
        entry = routed_entries.get(key)
        if entry is None:
            sys.exit(f"splice: FAIL, net {name} is not in {args.routed}")
        pins = re.findall(r"\( \S+ \S+ \)", entry.split("+")[0])
        if "+ ROUTED" not in entry and len(pins) > 1:
            sys.exit(f"splice: FAIL, net {name} has no route in {args.routed}")
        if key in base_entries:
            base_entries[key] = entry
        else:
            base_entries[key] = entry
            added.append(key)
        taken += 1
    order += added
    body = "".join(base_entries[name] for name in order)
    header = f"\nNETS {len(order)} ;\n"
    text = base[:start] + header + body + base[end:]
    Path(args.output).write_text(text)
    print(f"splice: {taken} nets from {args.routed}, {len(added)} of them new, into {args.output}")


if __name__ == "__main__":
    main()
