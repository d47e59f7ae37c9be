#!/usr/bin/env python3
"""Test of the stitching stage's own checks on deliberately broken designs"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each case and the failure that must stop the stage, or None where it must pass
CASES = [
    ("none", None),
    ("clock_functional", "not a test clock"),
    ("enable_wrong", "takes its scan enable from 'test_mode'"),
    ("gate_enable_wrong", "takes its test enable from 'test_mode'"),
    ("select_wrong", "is selected by 'scan_en'"),
    ("scan_out_logic", "not a tie"),
    ("plain_flop", "is not a scan flop"),
]


def run(command, log, env):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=env)
    return result.returncode, Path(log).read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exe", required=True, help="layout executable")
    parser.add_argument("--layout", required=True, help="layout folder with 4_global_place.odb")
    parser.add_argument("--work", required=True, help="folder for the broken designs and logs")
    arguments = parser.parse_args()

    print("stitch_checks_test: each broken design must stop the stitching, the unbroken one must pass", flush=True)
    passed = failed = 0
    for case, message in CASES:
        folder = Path(arguments.work).resolve() / case
        folder.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, CASE=case, LAYOUT_DIR=str(Path(arguments.layout).resolve()),
                           BROKEN_DIR=str(folder))
        status, lines = run([arguments.exe, "-exit", "tests/scan/stitch_break.tcl"], folder / "break.log", environment)
        if status != 0 or "stitch check: broken design saved" not in lines:
            print(f"FAIL {case}: the broken design was not made (log {folder / 'break.log'})", flush=True)
            failed += 1
            continue

        environment.update(LAYOUT_DIR=str(folder), SCAN_DIR=str(folder / "scan"))
        status, lines = run([arguments.exe, "-exit", "flow/scan_stitch.tcl"], folder / "scan_stitch.log", environment)
        stops = [line for line in lines if line.startswith("FLOW FAIL")]
        if message is None:
            good = status == 0 and not stops and any(line.startswith("scan chains:") for line in lines)
            detail = f"exit {status}" + (f", {stops[0]}" if stops else "")
        else:
            good = status != 0 and any(message in line for line in stops)
            detail = stops[0] if stops else f"exit {status} without a flow failure"
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {case}: {detail} (log {folder / 'scan_stitch.log'})", flush=True)
    print(f"stitch_checks_test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
