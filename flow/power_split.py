#!/usr/bin/env python3
"""Power by group from a sign-off report"""

import argparse
import json
import sys
from pathlib import Path

# Groups of the power check's figures, in the order of the table
GROUPS = [
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Registers (sequential)"),
    ("combinational_power_mw", "Combinational logic"),
    ("macro_power_mw", "Macros"),
    ("pad_power_mw", "Pads"),
]
KINDS = [
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
]
TOTAL = "power_mw"


class ReportError(Exception):
    pass


def power_check(path):
    """The power check of a report: its status, figures, items and notes"""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read the sign-off report {path}: {error}") from None
    checks = report.get("checks")
    if not isinstance(checks, dict) or "power" not in checks:
        raise ReportError(f"{path} holds no power check")
    check = checks["power"]
    if check.get("status") != "pass":
        raise ReportError(f"the power check of {path} did not pass (status {check.get('status')})")
    figures = {}
    for key, entry in check.get("figures", {}).items():
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, (int, float)):
            figures[key] = float(value)
    missing = [key for key, _ in GROUPS + KINDS + [(TOTAL, "")] if key not in figures]
    if missing:
        raise ReportError(f"the power check of {path} gives no {', '.join(missing)}")
    return report, check, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    arguments = parser.parse_args()

    try:
        report, check, figures = power_check(arguments.report)
    except ReportError as error:
        print(f"POWER SPLIT FAIL: {error}")
        sys.exit(1)

    total = figures[TOTAL]
    print(f"power split: {arguments.report}, design {report.get('name', '?')}, verdict {report.get('verdict', '?')}")
    for item in check.get("items", []):
        if item.get("name") == "total":
            print(f"power split: {item.get('text')}")
    line = "-" * 46
    print(line)
    print(f"{'Group':<26} {'mW':>9} {'Share':>9}")
    print(line)
    for key, title in GROUPS:
        print(f"{title:<26} {figures[key]:>9.2f} {100 * figures[key] / total:>8.1f}%")
    print(line)
    print(f"{'Total':<26} {total:>9.2f} {100.0:>8.1f}%")
    print(line)
    for key, title in KINDS:
        print(f"{title:<26} {figures[key]:>9.3f} {100 * figures[key] / total:>8.1f}%")
    print(line)
    group_sum = sum(figures[key] for key, _ in GROUPS)
    print(f"power split: the groups add up to {group_sum:.2f} mW of the total {total:.2f} mW")
    for note in check.get("notes", []):
        print(f"power split: note: {note}")


if __name__ == "__main__":
    main()
