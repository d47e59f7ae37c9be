"""Detector lane and extrinsic store unit tests"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_SOURCES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
                "RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# Vector corruptions that the bench must report
CORRUPTIONS = [
    ("output", "output_3.hex", 900),
    ("branch", "branch_2.hex", 100),
    ("saved", "saved_4.hex", 24),
]


def build(build_dir, jobs):
    sources = [str(SRAM_MODELS / name) for name in SRAM_SOURCES]
    sources += [str(ROOT / line.strip()) for line in (HERE / "files.f").read_text().splitlines() if line.strip()]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", str(jobs),
               "--x-assign", "unique", "--x-initial", "unique",
               "+define+FUNCTIONAL", "--Mdir", str(build_dir / "obj"), "--top-module", "detector_tb",
               "-o", "detector_tb"] + sources
    print("build detector_tb", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("build failed")
    return build_dir / "obj" / "detector_tb"


def run(binary, vectors, seed):
    # Start every register and memory word from random values
    result = subprocess.run([str(binary), f"+vectors={vectors}", "+verilator+error+limit+100000",
                             "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    passed = result.returncode == 0 and any(line.startswith("PASS") for line in lines)
    passed = passed and not any("%Error" in line or line.startswith("FAIL") for line in lines)
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "detector"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build_dir = Path(args.build).resolve()
    vectors = build_dir / "vectors"
    build_dir.mkdir(parents=True, exist_ok=True)

    print("vectors from the model", flush=True)
    subprocess.run([sys.executable, str(HERE / "make_vectors.py"), str(vectors)], check=True)
    binary = build(build_dir, args.jobs)

    failures = 0
    for case in sorted(path.name for path in vectors.iterdir() if path.is_dir()):
        passed, lines = run(binary, vectors / case, args.seed)
        for line in lines:
            if line.startswith(("frame ", "detection ", "FIGURE", "PASS", "FAIL")) or "%Error" in line:
                print(f"  {line}", flush=True)
        print(f"{'pass' if passed else 'FAIL'} {case}", flush=True)
        failures += not passed

    # Show that the bench fails on wrong expectations
    source = vectors / "strong_interferer"
    for name, file_name, line_number in CORRUPTIONS:
        broken = build_dir / f"broken_{name}"
        shutil.rmtree(broken, ignore_errors=True)
        shutil.copytree(source, broken)
        lines = (broken / file_name).read_text().splitlines()
        lines[line_number] = f"{int(lines[line_number], 16) ^ 1:0{len(lines[line_number])}x}"
        (broken / file_name).write_text("\n".join(lines) + "\n")
        passed, _ = run(binary, broken, args.seed)
        print(f"{'FAIL' if passed else 'pass'} broken {name} vector is reported", flush=True)
        failures += passed

    print(f"{failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
