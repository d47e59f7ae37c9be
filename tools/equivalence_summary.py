#!/usr/bin/env python3
"""Figures and pass conditions of an eqcheck report"""

import json
import re
import sys


def count_instances(netlist, cells):
    """Instances of each named cell in a flat netlist"""
    counts = {cell: 0 for cell in cells}
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
    with open(netlist) as handle:
        for match in pattern.finditer(handle.read()):
            if match.group(1) in counts:
                counts[match.group(1)] += 1
    return counts


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: equivalence_summary.py REPORT NETLIST [INERT_CELL...]")
    report_path, netlist, inert_cells = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Read the figures; a report without them fails the proof
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        comparison = report["comparison"]
        comparable = comparison["compare_points_comparable"]
        compared = comparison["compare_points_compared"]
        differences = comparison["differences_found"]
        points = report["designs"][0]["compare_points"]
        open_points = points["open"] + points["agreed_open"] + points["broken"] + points["one_sided"]
        counted = report["counted"]
        let_off = counted["sinks_let_off"]
        wall = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"equivalence: FAILED, the report {report_path} could not be read ({error!r})")
        return 1

    print(f"equivalence: verdict {verdict}, {wall:.0f} s")
    print(f"equivalence: {compared:,} of {comparable:,} compare points compared, "
          f"{points['top_outputs']} output bits, {counted['box_pins_compared']:,} macro pins, "
          f"{points['sequential_inputs']} inputs of sequential cells of the reference")
    print(f"equivalence: points open or one-sided {open_points}, points that differ {differences}")
    for assumption in report.get("assumes", []):
        print(f"equivalence: assumes {assumption}")

    # Take a pass only with every point compared and closed
    failures = []
    if verdict != "EQUIVALENT":
        failures.append(f"verdict {verdict}")
    if comparable == 0:
        failures.append("no compare points compared")
    elif compared != comparable:
        failures.append(f"{comparable - compared} compare points not compared")
    if open_points:
        failures.append(f"{open_points} compare points open")

    # Allow the checker to let off only the listed cells without function
    inert = count_instances(netlist, inert_cells)
    listed = sum(inert.values())
    listing = f"{listed} instances of {' '.join(inert_cells)} in the netlist" if inert_cells else "none listed"
    print(f"equivalence: {let_off} cells that only load a net let off, {listing}")
    if let_off != listed:
        failures.append(f"{let_off} cells let off where the netlist holds {listed} cells without function")

    if failures:
        print(f"equivalence: FAILED, {'; '.join(failures)}")
        return 1
    print(f"equivalence: PASSED, {compared:,} compare points proved, none open, {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
