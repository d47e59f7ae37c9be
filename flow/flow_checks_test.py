#!/usr/bin/env python3
"""Test of the layout flow's own checks on deliberately broken designs"""

import argparse
import os
import subprocess
import sys

# Each case and whether the flow must stop on it
CASES = [
    ("none", False),
    ("sdc_unmatched", True),
    ("sdc_unconstrained", True),
    ("macro_rotated", True),
    ("macro_overlap", True),
    ("macro_off_grid", True),
    ("macro_outside", True),
    ("supply_pin_loose", True),
    ("supply_grid_cut", True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exe", required=True, help="layout executable")
    parser.add_argument("--logs", required=True, help="folder for the logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)

    print("flow_checks_test: each broken design must stop the flow, the unbroken one must pass", flush=True)
    passed = failed = 0
    for case, must_fail in CASES:
        log = os.path.join(arguments.logs, f"{case}.log")
        with open(log, "w") as handle:
            run = subprocess.run([arguments.exe, "-exit", "flow/flow_checks_test.tcl"], stdout=handle,
                                 stderr=subprocess.STDOUT, env=dict(os.environ, CASE=case))
        with open(log) as handle:
            lines = handle.read().splitlines()
        stops = [line for line in lines if line.startswith("FLOW FAIL")]
        if must_fail:
            good = run.returncode != 0 and bool(stops)
            detail = stops[0] if stops else f"exit {run.returncode} without a flow failure"
        else:
            good = run.returncode == 0 and any("no fault found" in line for line in lines)
            detail = f"exit {run.returncode}" + (f", {stops[0]}" if stops else "")
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {case}: {detail} (log {log})", flush=True)
    print(f"flow_checks_test: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
