"""Project checks run by make test"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Each check is a name, a command and how long it may take in minutes
CHECKS = [
    ("model", ["python3", "model/test_model.py"], 10),
    ("cases", ["python3", "tests/generate_cases.py", "--check"], 10),
    ("unit-decoder", ["python3", "tests/unit/decoder/run.py", "--build", "build/unit/decoder"], 20),
    ("unit-detector", ["python3", "tests/unit/detector/run.py", "--build", "build/unit/detector"], 20),
    ("unit-control", ["python3", "tests/unit/control/run.py", "--build", "build/unit/control"], 20),
    ("unit-io", ["bash", "tests/unit/io/run.sh"], 20),
    ("bench-assertions", ["python3", "tests/run_bench_assertions.py", "--build", "build/bench_assertions"], 20),
    ("bench-random-start", ["make", "bench-random-start"], 20),
    ("assertion-fire", ["make", "assertion-fire-test"], 10),
    ("status-fire", ["make", "status-fire-test"], 10),
    ("same-word-cut", ["make", "same-word-cut-test"], 10),
    ("gate-cuts", ["make", "gate-cut-test"], 20),
    ("gate-cuts-break", ["make", "gate-cut-break-test"], 10),
    ("gate-closing", ["make", "gate-closing-test"], 10),
    ("gate-closing-break", ["make", "gate-closing-break-test"], 10),
    ("test-clocks", ["make", "test-clock-test"], 10),
    ("test-clocks-break", ["make", "test-clock-break-test"], 10),
    ("async-reset", ["make", "async-reset-test"], 10),
    ("async-reset-break", ["make", "async-reset-break-test"], 10),
    ("function", ["make", "function-signoff"], 90),
    ("flow", ["make", "ci-flow"], 60),
    ("pin-compare-test", ["make", "pin-compare-test"], 5),
    ("equivalence", ["make", "equivalence-flow"], 60),
    ("netlist-random-start", ["make", "netlist-random-start"], 15),
    ("netlist-random-start-test", ["make", "netlist-random-start-test"], 10),
    ("early", ["make", "early-signoff"], 30),
]


def run_check(name, command, minutes, log_dir):
    log_path = log_dir / f"{name}.log"
    print(f"check {name}: {' '.join(command)}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=minutes * 60, env=dict(os.environ, BUILD_DIR=str(ROOT / "build" / "unit" / "io")))
            passed = result.returncode == 0
            reason = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            passed = False
            reason = f"timed out after {minutes} minutes"
    seconds = time.time() - start
    if not passed:
        print(f"check {name}: FAILED ({reason}, {seconds:.0f} s), last lines of {log_path}:", flush=True)
        lines = log_path.read_text(errors="replace").splitlines()
        for line in lines[-25:]:
            print(f"  {line}")
    else:
        print(f"check {name}: passed ({seconds:.0f} s)", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run these checks alone")
    args = parser.parse_args()

    names = [name for name, _, _ in CHECKS]
    wanted = args.only or names
    unknown = [name for name in wanted if name not in names]
    if unknown:
        sys.exit(f"unknown check: {' '.join(unknown)}")

    log_dir = ROOT / "build" / "checks"
    log_dir.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    for name, command, minutes in CHECKS:
        if name not in wanted:
            continue
        if run_check(name, command, minutes, log_dir):
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
