#!/usr/bin/env python3
"""Used spare cells of the ECO"""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from spare_list import read_spares  # noqa: E402

# Columns of the binding, by header name. used_as, the spare's own kind of
# cell, is checked against the layout where the binding gives it.
INSTANCE_COLUMNS = ("spare", "instance")
PLACE_COLUMNS = (("x_um", "x"), ("y_um", "y"))
PLACE_TOLERANCE_UM = 0.005


class BindingError(Exception):
    pass


def column(header, names, path):
    found = [name for name in names if name in header]
    if not found:
        raise BindingError(f"{path} has no column {' or '.join(names)} in its header ({', '.join(header)})")
    return found[0]


def read_binding(path):
    """Rows of the binding as dictionaries with line, function, instance, cluster, x, y and used_as"""
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.reader(lines)
    header = [name.strip() for name in next(reader, [])]
    if not header:
        raise BindingError(f"{path} is empty")
    instance = column(header, INSTANCE_COLUMNS, path)
    cluster = column(header, ("cluster",), path)
    x_name, y_name = (column(header, names, path) for names in PLACE_COLUMNS)
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(header):
            raise BindingError(f"{path}: row {number}: {len(fields)} fields, not {len(header)}")
        entry = dict(zip(header, (field.strip() for field in fields)))
        try:
            x, y = float(entry[x_name]), float(entry[y_name])
        except ValueError:
            raise BindingError(f"{path}: row {number}: cannot read the place '{entry[x_name]}, {entry[y_name]}'")
        rows.append({"line": number, "function": entry.get("cell", ""), "instance": entry[instance],
                     "cluster": entry[cluster], "x": x, "y": y, "used_as": entry.get("used_as", "")})
    if not rows:
        raise BindingError(f"{path} binds no spare cell")
    return rows


def check(rows, spares, binding):
    """Faults of the binding against the spares of the layout"""
    faults = []
    seen = {}
    for row in rows:
        where = f"{binding}: row {row['line']}"
        instance = row["instance"]
        if instance in seen:
            faults.append(f"{where}: {instance} is bound again (first in row {seen[instance]})")
            continue
        seen[instance] = row["line"]
        found = re.fullmatch(r"spare_(\d+)_\w+", instance)
        if not found:
            faults.append(f"{where}: {instance} is not a spare cell name")
            continue
        if instance not in spares:
            faults.append(f"{where}: {instance} is not a spare cell of the layout")
            continue
        if row["cluster"] not in (found.group(1), f"spare_{found.group(1)}"):
            faults.append(f"{where}: {instance} lies in cluster {found.group(1)}, not {row['cluster']}")
        master, placed_x, placed_y, _ = spares[instance]
        if row["used_as"] and not master.startswith(f"sg13g2_{row['used_as']}_"):
            faults.append(f"{where}: {instance} is a {master}, not a {row['used_as']}")
        if abs(placed_x - row["x"]) > PLACE_TOLERANCE_UM or abs(placed_y - row["y"]) > PLACE_TOLERANCE_UM:
            faults.append(f"{where}: {instance} is placed at ({placed_x:.3f}, {placed_y:.3f}), "
                          f"not ({row['x']:.3f}, {row['y']:.3f})")
    return faults


SPARE_INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
TIE_PINS = ("L_HI", "L_LO")


INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\)\s*;", re.S | re.M)


def feeding_ties(netlist, used):
    """Spare tie cells whose outputs reach an input of a used spare, or of a
    frozen cell whose input the change ties to a constant"""
    text = Path(netlist).read_text()
    inputs = {}
    ties = {}
    for cell, name, body in SPARE_INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if cell.startswith("sg13g2_tie"):
            ties.update({pins[pin]: name for pin in TIE_PINS if pin in pins})
        elif name in used:
            inputs[name] = set(pins.values())
    for cell, name, body in INSTANCE.findall(text):
        if not name.lstrip("\\").startswith("spare_"):
            inputs[name] = {net for net in dict(PIN.findall(body)).values() if net in ties}
    return sorted({ties[net] for nets in inputs.values() for net in nets if net in ties})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binding", required=True, help="binding of the ECO, one used spare a line")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the ECO")
    parser.add_argument("--netlist", help="final netlist of the ECO, to keep the spare ties that feed used spares")
    parser.add_argument("--list", help="write the used spares' names, one a line")
    parser.add_argument("--table", help="write the used spares with their cells and places")
    args = parser.parse_args()

    try:
        rows = read_binding(args.binding)
        spares = {name: (cell, x, y, orient) for name, cell, x, y, orient in read_spares(args.layout)}
    except (OSError, ValueError, BindingError) as error:
        print(f"used spares: FAILED, {error}")
        return 1
    faults = check(rows, spares, args.binding)
    if faults:
        for fault in faults[:10]:
            print(f"used spares: {fault}")
        print(f"used spares: FAILED, {len(faults)} faults in {len(rows)} bound spares")
        return 1

    # Keep the cluster ties that drive an input of a used spare: they are
    # part of its function, though the binding does not name them
    ties = []
    if args.netlist:
        try:
            ties = feeding_ties(args.netlist, {row["instance"] for row in rows})
        except OSError as error:
            print(f"used spares: FAILED, {error}")
            return 1
        missing = [tie for tie in ties if tie not in spares]
        if missing:
            print(f"used spares: FAILED, the ties {', '.join(missing)} of {args.netlist} are not in {args.layout}")
            return 1
        print(f"used spares: {len(ties)} tie cells drive inputs of used spares or tied frozen cells and are kept"
              + (f": {', '.join(ties)}" if ties else ""))

    # Write the list and the table
    source = f"generated by eco/used_spares.py from {Path(args.binding).name} and {Path(args.layout).name}"
    if args.netlist:
        source += f" with the ties of {Path(args.netlist).name}"
    if args.list:
        Path(args.list).write_text(f"# Spare cells that the ECO made function cells, {source}\n"
                                   + "\n".join([row["instance"] for row in rows] + ties) + "\n")
    if args.table:
        lines = [f"# Spare cells that the ECO made function cells, {source}. x and y give the cell",
                 "# origin in um, function the cell of the ECO's logic that the spare stands for. Every other",
                 "# spare cell of spare_cells.txt is unused.",
                 "\t".join(("name", "cell", "function", "cluster", "x_um", "y_um", "orient"))]
        for row in rows:
            master, x, y, orient = spares[row["instance"]]
            lines.append(f"{row['instance']}\t{master}\t{row['function'] or '-'}\t{row['cluster']}\t{x:.3f}\t{y:.3f}"
                         f"\t{orient}")
        for tie in ties:
            master, x, y, orient = spares[tie]
            lines.append(f"{tie}\t{master}\ttie of used spares\t{tie.split('_')[1]}\t{x:.3f}\t{y:.3f}\t{orient}")
        Path(args.table).write_text("\n".join(lines) + "\n")

    counts = {}
    for row in rows:
        master = spares[row["instance"]][0]
        counts[master] = counts.get(master, 0) + 1
    clusters = {row["instance"].split("_")[1] for row in rows}
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
    print(f"used spares: {len(rows)} of {len(spares)} spare cells in {len(clusters)} cluster{'s' if len(clusters) != 1 else ''} ({kinds}), "
          f"each placed as bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
