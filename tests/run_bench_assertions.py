"""Top-level bench with the RTL assertions enabled"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CELLS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
              "RM_IHPSG13_2P_256x32_c2_bm_bist")
CELL_MODELS = ("tests/unit/models/sg13g2_slgcp_1.sv", "tests/unit/models/sg13g2_mux2_2.sv")


def sources(design):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / SRAM_MODELS
    files = [str(pdk / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             str(pdk / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    files += [str(pdk / f"{cell}.v") for cell in SRAM_CELLS]
    files += list(CELL_MODELS)
    files += design["files"]
    files += design["bench"]["files"]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "bench_assertions"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--plusargs", help="replace the design's runs by this one run")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Build the bench with assertions on
    bench = design["bench"]["top"]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(args.jobs), "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "--Mdir", str(build / "obj"), "--top-module", bench, "-o", bench]
    command += sources(design)
    print(f"build {bench} with assertions", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("bench build failed")

    # Run every bench run and read its last line
    runs = [args.plusargs] if args.plusargs else design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    passed = 0
    failed = 0
    for plusargs in runs:
        run = plusargs.split() + [f"+period_ns={period}"]
        result = subprocess.run([str(build / "obj" / bench)] + run, cwd=ROOT, capture_output=True,
                                text=True, timeout=300)
        lines = (result.stdout + result.stderr).strip().splitlines()
        own = [line for line in lines if not line.startswith("- ")]
        last = own[-1] if own else ""
        fault = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line
                 or "%Error" in line]
        if result.returncode == 0 and last.strip() == "BENCH PASS" and not fault:
            passed += 1
            print(f"pass {plusargs}", flush=True)
        else:
            failed += 1
            print(f"FAIL {plusargs}: exit {result.returncode}", flush=True)
            for line in (fault or lines[-10:])[:10]:
                print(f"  {line}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
