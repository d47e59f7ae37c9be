"""Decoder and a-posteriori store unit tests"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"

SOURCES = [
    "rtl/organza_pkg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/rotator.sv",
    "rtl/row_unit.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/app_store.sv",
    "rtl/clock_gate.sv",
    "tests/unit/models/sg13g2_slgcp_1.sv",
    "tests/unit/decoder/decoder_tb.sv",
]

# name, verilator parameters, vector generator options
BENCHES = [
    ("planned", [], []),
    ("hazard", ["-GHAZARD=1"], ["--order-file", str(HERE / "decoder_tb.sv"), "--order-name", "HAZARD_ORDER",
                                   "--stall-every-change"]),
    ("single", ["-GITERATIONS=1"], ["--iterations", "1"]),
]


def build(name, parameters, build_dir, jobs):
    object_dir = build_dir / name
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", str(jobs),
               "+define+FUNCTIONAL", "--Mdir", str(object_dir), "--top-module", "decoder_tb",
               "-o", "decoder_tb"] + parameters
    command += [str(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
                str(SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]
    command += [str(ROOT / path) for path in SOURCES]
    print(f"build {name}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f"build of {name} failed")
    return object_dir / "decoder_tb"


def run(name, binary, vectors):
    result = subprocess.run([str(binary), f"+vectors={vectors}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    for line in lines:
        if line.startswith(("run ", "ERROR")) or "%Error" in line or "Assertion" in line:
            print(f"  {line}", flush=True)
    passed = result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    print(f"{'pass' if passed else 'FAIL'} {name}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "decoder"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="run one bench by name")
    args = parser.parse_args()
    build_dir = Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    results = []
    for name, parameters, options in BENCHES:
        if args.only and name != args.only:
            continue
        vectors = build_dir / f"{name}_vectors.hex"
        print(f"vectors {name}", flush=True)
        subprocess.run([sys.executable, str(HERE / "decoder_vectors.py"), "--seed", str(args.seed)]
                       + options + [str(vectors)], check=True)
        binary = build(name, parameters, build_dir, args.jobs)
        results.append(run(name, binary, vectors))

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
