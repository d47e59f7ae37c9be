#!/usr/bin/env python3
"""Test of the hold class report on broken layouts"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

# Each case and the line that must stop the report (None: it must pass)
CASES = [
    ("none", None),
    ("renamed", "no hold cells named like"),
    ("dangling", "feeds no endpoint"),
    ("dead_gate", "endpoint cannot be classified"),
    ("count", "hold cells, the design has"),
    ("missing", "cannot read the design"),
    ("truncated", "cannot read the design"),
]


def run(command, log, env):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode


def prepare(case, arguments, work):
    """Layout and area report of one case"""
    layout = work / f"{case}.odb"
    report = Path(arguments.area_report)
    if case in ("renamed", "dangling", "dead_gate"):
        env = dict(os.environ, BREAK_CASE=case, BREAK_FROM=arguments.layout, BREAK_TO=str(layout))
        if run([arguments.exe, "-exit", "flow/hold_classes_break.tcl"], work / f"{case}_break.log", env) != 0:
            raise RuntimeError(f"could not break the layout for {case}, see {work / f'{case}_break.log'}")
    elif case == "count":
        report = work / "count_area.rpt"
        lines = Path(arguments.area_report).read_text().splitlines()
        lines = [f"hold cells {int(line.split()[2].rstrip(',')) + 1}, 0 um2" if line.startswith("hold cells ")
                 else line for line in lines]
        report.write_text("\n".join(lines) + "\n")
        layout = Path(arguments.layout)
    elif case == "missing":
        layout.unlink(missing_ok=True)
    elif case == "truncated":
        with open(arguments.layout, "rb") as source:
            layout.write_bytes(source.read(65536))
    else:
        layout = Path(arguments.layout)
    return layout, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exe", required=True, help="layout executable")
    parser.add_argument("--layout", required=True, help="final database")
    parser.add_argument("--area-report", required=True, help="the finish stage's area report")
    parser.add_argument("--work", required=True, help="folder for the copies and logs")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    print("hold_classes_test: each broken layout must stop the report, the unbroken one must pass", flush=True)
    passed = failed = 0
    for case, expected in CASES:
        log = work / f"{case}.log"
        try:
            layout, report = prepare(case, arguments, work)
        except RuntimeError as error:
            print(f"FAIL {case}: {error}", flush=True)
            failed += 1
            continue
        env = dict(os.environ, HOLD_LAYOUT=str(layout), HOLD_TABLE=str(work / f"{case}.tsv"),
                   HOLD_SUMMARY=str(work / f"{case}.txt"), HOLD_AREA_REPORT=str(report))
        code = run([arguments.exe, "-exit", "flow/hold_classes.tcl"], log, env)
        lines = log.read_text(errors="replace").splitlines()
        stops = [line for line in lines if line.startswith("HOLD FAIL")]
        if expected:
            good = code != 0 and any(expected in line for line in stops)
            detail = stops[0] if stops else f"exit {code}, no HOLD FAIL line"
        else:
            good = code == 0 and not stops and any("every cell classified" in line for line in lines)
            detail = f"exit {code}" + (f", {stops[0]}" if stops else "")
        if case != "none" and layout.exists() and layout != Path(arguments.layout):
            layout.unlink()
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {case}: {detail} (log {log})", flush=True)
    print(f"hold_classes_test: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
