"""Control unit tests: gain estimator and pass sequencer"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

BENCHES = {
    "gain_estimator_tb": ["rtl/organza_pkg.sv", "rtl/clock_gate.sv", "tests/unit/models/sg13g2_slgcp_1.sv",
                          "rtl/gain_estimator.sv",
                          "tests/unit/control/gain_estimator_tb.sv"],
    "pass_sequencer_tb": ["rtl/organza_pkg.sv", "rtl/clock_gate.sv", "tests/unit/models/sg13g2_slgcp_1.sv",
                          "rtl/gain_estimator.sv", "rtl/pass_sequencer.sv",
                          "tests/unit/control/pass_sequencer_tb.sv"],
}


def build(name, build_dir, jobs):
    object_dir = build_dir / name
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", str(jobs),
               "--Mdir", str(object_dir), "--top-module", name, "-o", name]
    command += [str(ROOT / path) for path in BENCHES[name]]
    print(f"build {name}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f"build of {name} failed")
    return object_dir / name


def run(label, binary, plusargs):
    result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    for line in lines:
        if line.startswith("ERROR") or "%Error" in line:
            print(f"  {line}")
    summary = next((line for line in reversed(lines) if ":" in line and "errors" in line), "")
    print(f"{'pass' if passed else 'FAIL'} {label} {summary}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "control"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    build_dir = Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    vectors = build_dir / "gain_vectors.txt"
    subprocess.run([sys.executable, str(HERE / "gain_vectors.py"), "--seed", "1", str(vectors)], check=True)

    gain = build("gain_estimator_tb", build_dir, args.jobs)
    sequencer = build("pass_sequencer_tb", build_dir, args.jobs)

    runs = [
        ("gain_estimator model vectors", gain, [f"+vectors={vectors}"]),
        ("pass_sequencer level ready", sequencer, ["+seed=1", "+frames=60"]),
        ("pass_sequencer pulse ready", sequencer, ["+seed=2", "+frames=60", "+ready_pulse"]),
        ("pass_sequencer drop burst", sequencer, ["+seed=3", "+frames=8", "+drop_burst=3"]),
    ]
    results = [run(*entry) for entry in runs]
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
