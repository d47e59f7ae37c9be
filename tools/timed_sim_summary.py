#!/usr/bin/env python3
"""Delay annotation and timing checks of a Poppy run"""

import argparse
import re
import sys
from pathlib import Path

# Poppy's annotation line: one per delay file
ANNOTATION = re.compile(
    r"^\[sdf\] .*: cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\);.* negative delays clamped (\d+); skipped constructs (\d+); "
    r"parse errors (\d+);.* (\d+) infeasible; coverage: (\d+) of (\d+) annotatable instances fully annotated "
    r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)", re.M)

FIELDS = ("cells_matched", "cells", "not_found", "type_mismatch", "paths", "paths_applied", "wires", "wires_applied",
          "wires_unresolved", "checks", "checks_applied", "clamped", "skipped", "parse_errors", "infeasible_checks",
          "full", "annotatable", "partial", "unannotated", "default_paths")

# Header of the -tchk_report file
REPORT_HEADER = re.compile(r"^t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator output")
    parser.add_argument("--report", required=True, help="timing check report (-tchk_report)")
    parser.add_argument("--macros", type=int, default=0,
                        help="macro instances, which may keep model delays on paths without a Liberty arc and "
                             "may have negative check limits that cannot be turned into delayed inputs")
    parser.add_argument("--port-wires", type=int, default=0,
                        help="wires into the block's own ports, which are not annotated")
    args = parser.parse_args()

    problems = []
    found = ANNOTATION.findall(Path(args.log).read_text(errors="replace"))
    if len(found) != 1:
        print(f"annotation: FAIL, {len(found)} annotation summaries in {args.log}, expected one")
        return 1
    figures = dict(zip(FIELDS, (int(value) for value in found[0])))
    print(f"annotation: {figures['cells_matched']} of {figures['cells']} cells, {figures['paths_applied']} of "
          f"{figures['paths']} paths, {figures['wires_applied']} of {figures['wires']} wires, "
          f"{figures['checks_applied']} of {figures['checks']} timing checks")
    print(f"annotation: {figures['full']} of {figures['annotatable']} instances in full, {figures['partial']} in part "
          f"with {figures['default_paths']} paths left at the model's delay, {figures['unannotated']} not at all")
    print(f"annotation: {figures['infeasible_checks']} negative check limits that could not be met by "
          f"delaying the inputs")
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
    for name in ("partial", "infeasible_checks"):
        if figures[name] > args.macros:
            problems.append(f"{name.replace('_', ' ')} {figures[name]}, more than the {args.macros} macros")

    report = Path(args.report)
    if not report.is_file():
        problems.append(f"no timing check report {report}")
    else:
        lines = [line for line in report.read_text().splitlines() if line.strip()]
        if not lines or not REPORT_HEADER.match(lines[0]):
            problems.append(f"timing check report {report} without its header")
        violations = lines[1:]
        print(f"timing checks: {len(violations)} violations, report {report}")
        for line in violations[:10]:
            print(f"timing checks: {' '.join(line.split())}")
        if violations:
            problems.append(f"{len(violations)} timing check violations")

    if problems:
        print(f"annotation and checks: FAIL, {'; '.join(problems)}")
        return 1
    print("annotation and checks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
