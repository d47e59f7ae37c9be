"""The enable-cut test fails on a gate without its assertion and on a missing gate"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = ROOT / "tests" / "gates" / "run_gate_cuts.py"


def expect_failure(label, arguments, text):
    print(f"break {label}: {' '.join(arguments)}", flush=True)
    result = subprocess.run([sys.executable, str(HARNESS)] + arguments, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 and text in output:
        print(f"pass {label}: the harness failed with '{text}'", flush=True)
        return True
    print(f"FAIL {label}: exit {result.returncode}, expected a failure with '{text}'", flush=True)
    for line in output.splitlines()[-10:]:
        print(f"  {line}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "gate_cuts_break"))
    parser.add_argument("--gate", default="gain_estimator:work", help="a gate of tests/gates/cuts.toml whose assertion is removed")
    args = parser.parse_args()
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write a row for a gate that no file has
    missing = work / "missing.toml"
    missing.write_text('[[cut]]\nfile = "rtl/gain_estimator.sv"\ngate = "missing"\nclock = "clk"\n'
                       'run = "+case=workload +duty=80 +nostall"\n')

    results = [
        expect_failure("assertion removed", ["--build", str(work / "removed"), "--only", args.gate,
                                             "--without-assertion"], f"FAIL {args.gate}"),
        expect_failure("missing enable", ["--build", str(work / "missing"), "--cuts", str(missing)],
                       "'assign missing_enable = ...;' found on 0 lines"),
    ]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
