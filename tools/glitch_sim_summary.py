#!/usr/bin/env python3
"""Delay annotation and timing checks of a timed Poppy run of the workload"""

import argparse
import re
import sys
from pathlib import Path

from timed_sim_summary import ANNOTATION, FIELDS, REPORT_HEADER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator output")
    parser.add_argument("--report", required=True, help="timing check report (-tchk_report)")
    parser.add_argument("--macros", type=int, required=True, help="macro instances, which may stay partly annotated")
    parser.add_argument("--port-wires", type=int, required=True, help="wires into the block's own ports")
    parser.add_argument("--stretches", required=True, help="measured stretches, FROM_NS-TO_NS comma separated")
    parser.add_argument("--allowed", required=True,
                        help="pattern of the instances whose checks may fire inside the stretches")
    args = parser.parse_args()

    problems = []
    found = ANNOTATION.findall(Path(args.log).read_text(errors="replace"))
    if len(found) != 1:
        print(f"annotation: FAIL, {len(found)} annotation summaries in {args.log}, expected one")
        return 1
    figures = dict(zip(FIELDS, (int(value) for value in found[0])))
    print(f"annotation: {figures['cells_matched']} of {figures['cells']} cells, {figures['paths_applied']} of "
          f"{figures['paths']} paths, {figures['wires_applied']} of {figures['wires']} wires, "
          f"{figures['full']} of {figures['annotatable']} instances in full, {figures['partial']} in part")

    # Annotation in full, but for the macros and the wires into output ports
    for total, applied in (("cells", "cells_matched"), ("paths", "paths_applied"), ("checks", "checks_applied")):
        if figures[applied] != figures[total]:
            problems.append(f"{figures[total] - figures[applied]} {total} not annotated")
    if figures["wires"] - figures["wires_applied"] != args.port_wires:
        problems.append(f"{figures['wires'] - figures['wires_applied']} wires not annotated, "
                        f"against {args.port_wires} into the block's ports")
    for name in ("not_found", "type_mismatch", "wires_unresolved", "clamped", "skipped", "parse_errors",
                 "unannotated"):
        if figures[name]:
            problems.append(f"{name.replace('_', ' ')} {figures[name]}")
    if figures["partial"] > args.macros:
        problems.append(f"partial {figures['partial']}, more than the {args.macros} macros")

    # Timing checks inside the stretches, only on the allowed instances
    stretches = []
    for item in args.stretches.split(","):
        start, end = (float(value) for value in item.split("-"))
        stretches.append((start * 1000, end * 1000))
    allowed = re.compile(args.allowed)
    report = Path(args.report)
    if not report.is_file():
        problems.append(f"no timing check report {report}")
    else:
        lines = [line for line in report.read_text().splitlines() if line.strip()]
        if not lines or not REPORT_HEADER.match(lines[0]):
            problems.append(f"timing check report {report} without its header")
        inside = []
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 8:
                problems.append(f"unparsed timing check line: {line}")
                continue
            if any(start <= float(fields[0]) < end for start, end in stretches):
                inside.append(fields)
        flagged = [fields for fields in inside if not allowed.search(fields[1])]
        print(f"timing checks: {len(lines) - 1} violations in the run, {len(inside)} inside the stretches, "
              f"{len(flagged)} of them on instances other than the allowed ones")
        for fields in flagged[:10]:
            print(f"timing checks: {' '.join(fields)}")
        if flagged:
            problems.append(f"{len(flagged)} timing check violations inside the stretches")

    if problems:
        print(f"annotation and checks: FAIL, {'; '.join(problems)}")
        return 1
    print("annotation and checks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
