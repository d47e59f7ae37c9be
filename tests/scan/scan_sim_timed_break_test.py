#!/usr/bin/env python3
"""The timed scan simulation must fail on damaged delays"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each damage and the failure that must name it
EXPECTED = {
    "slow_flop": "flush",
    "late_clock": "flush",
    "unannotated": "unannotated 3",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Start every damaged run at once, since each takes minutes
    runs = {}
    for damage, expected in EXPECTED.items():
        print(f"timed break test: {damage}, expecting a failure of {expected}", flush=True)
        command = [sys.executable, str(HERE / "run_scan_sim_timed.py"), "--chains", args.chains, "--netlist",
                   args.netlist, "--reference", args.reference, "--sdf", args.sdf, "--corner", args.corner,
                   "--work", str(Path(args.work) / damage), "--break", damage]
        runs[damage] = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    missed = []
    for damage, process in runs.items():
        output, _ = process.communicate()
        lines = output.splitlines()
        for line in lines:
            if line.startswith("scan: broken input") or re.match(r"scan: \S.* FAIL", line):
                print(f"  {line}")
        verdict = lines[-1] if lines else ""
        failed_checks = re.search(r"SCAN SIM FAIL:([^)(;]*)", output)
        named = set(failed_checks.group(1).split()) if failed_checks else set()
        expected = EXPECTED[damage]
        reported = any("FAIL" in line and expected in line for line in lines)
        caught = (process.returncode != 0 and verdict.startswith("timed scan simulation: FAIL")
                  and (expected in named or reported))
        print(f"  {verdict}")
        print(f"timed break test: {damage} {'caught' if caught else 'MISSED'}", flush=True)
        if not caught:
            missed.append(damage)

    if missed:
        print(f"timed scan break test: FAIL, not caught: {' '.join(missed)}")
        return 1
    print(f"timed scan break test: PASS, all {len(EXPECTED)} damaged delay files caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
