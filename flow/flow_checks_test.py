#!/usr/bin/env python3
"""Test of the layout flow's own checks on deliberately broken designs"""

import argparse
import os
import subprocess
import sys

# Each case and the line that must stop the flow on it (None: it must pass)
CASES = [
    ("none", None),
    ("sdc_unmatched", "get_ports no_such_port"),
    ("sdc_unconstrained", "timing setup has gaps"),
    ("sdc_reset_unbounded", "u_input.core_reset_sync.stage1"),
    ("macro_rotated", "orientation R180"),
    ("macro_overlap", "overlaps"),
    ("macro_off_grid", "off the manufacturing grid"),
    ("macro_outside", "outside the core"),
    ("supply_pin_loose", "supply pins unconnected"),
    ("supply_grid_cut", "power grid VDD"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exe", required=True, help="layout executable")
    parser.add_argument("--logs", required=True, help="folder for the logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)

    print("flow_checks_test: each broken design must stop the flow, the unbroken one must pass", flush=True)
    passed = failed = 0
    for case, expected in CASES:
        log = os.path.join(arguments.logs, f"{case}.log")
        with open(log, "w") as handle:
            run = subprocess.run([arguments.exe, "-exit", "flow/flow_checks_test.tcl"], stdout=handle,
                                 stderr=subprocess.STDOUT, env=dict(os.environ, CASE=case))
        with open(log) as handle:
            lines = handle.read().splitlines()
        stops = [line for line in lines if line.startswith("FLOW FAIL")]
        if expected:
            found = [line for line in lines if expected in line]
            good = run.returncode != 0 and bool(stops) and bool(found)
            detail = f"{found[0]}; {stops[0]}" if found and stops else \
                f"exit {run.returncode}, {stops[0] if stops else 'no flow failure'}, no line with '{expected}'"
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
