#!/usr/bin/env python3
"""The scan simulation must fail on a broken description or netlist"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each damage and the check of the testbench that must catch it
EXPECTED = {
    "swap": "order",
    "cut": "flush",
    "lockup": "flush",
    "protocol": "protocol",
    "spare": "capture",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    missed = []
    for damage, check in EXPECTED.items():
        print(f"break test: {damage}, expecting the {check} check to fail", flush=True)
        command = [sys.executable, str(HERE / "run_scan_sim.py"), "--chains", args.chains, "--netlist", args.netlist,
                   "--reference", args.reference, "--work", str(Path(args.work) / damage), "--break", damage]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        for line in lines:
            if line.startswith("scan:") and ("FAIL" in line or "broken" in line):
                print(f"  {line}")
        verdict = lines[-1] if lines else ""
        failed_checks = re.search(r"SCAN SIM FAIL:([^)]*)", result.stdout)
        caught = (result.returncode != 0 and verdict.startswith("scan simulation: FAIL")
                  and failed_checks is not None and check in failed_checks.group(1).split())
        print(f"  {verdict}")
        print(f"break test: {damage} {'caught' if caught else 'MISSED'}", flush=True)
        if not caught:
            missed.append(damage)

    if missed:
        print(f"scan break test: FAIL, not caught: {' '.join(missed)}")
        return 1
    print(f"scan break test: PASS, all {len(EXPECTED)} broken inputs caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
