"""Top-level bench with the RTL assertions enabled"""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CELLS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
              "RM_IHPSG13_2P_256x32_c2_bm_bist")
CELL_MODELS = ("tests/unit/models/sg13g2_slgcp_1.sv", "tests/unit/models/sg13g2_mux2_2.sv")

# Options of a build whose registers and memories start from random values
RANDOM_START_BUILD = ["--x-initial", "unique", "--x-assign", "unique"]


def sources(design, replacements=None, extra=()):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / SRAM_MODELS
    files = [str(pdk / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             str(pdk / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    files += [str(pdk / f"{cell}.v") for cell in SRAM_CELLS]
    files += list(CELL_MODELS)
    files += design["files"]
    files += design["bench"]["files"]
    for original, copy in (replacements or {}).items():
        if original not in files:
            sys.exit(f"{original} is not a design or bench file of design.json")
        files[files.index(original)] = str(Path(copy).resolve())
    return files + [str(Path(path).resolve()) for path in extra]


def build(design, build_dir, jobs, random_start=False, replacements=None, extra=()):
    """Build the bench with assertions on and return the program's path"""
    bench = design["bench"]["top"]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(jobs), "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "--Mdir", str(build_dir / "obj"), "--top-module", bench, "-o", bench]
    if random_start:
        command += RANDOM_START_BUILD
    command += sources(design, replacements, extra)
    print(f"build {bench} with assertions{', random start' if random_start else ''}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("bench build failed")
    return build_dir / "obj" / bench


def run_bench(program, words, timeout=300):
    """Run the bench once; return whether it passed and the lines that tell why"""
    try:
        result = subprocess.run([str(program)] + words, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, [f"timed out after {timeout} s"]
    lines = (result.stdout + result.stderr).strip().splitlines()
    own = [line for line in lines if not line.startswith("- ")]
    last = own[-1] if own else ""
    fault = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line
             or "%Error" in line]
    passed = result.returncode == 0 and last.strip() == "BENCH PASS" and not fault
    return passed, (fault or lines[-10:])[:10] if not passed else lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "bench_assertions"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--plusargs", help="replace the design's runs by this one run")
    parser.add_argument("--random-start", action="store_true",
                        help="start every register and memory from random values, once per seed")
    parser.add_argument("--seeds", type=int, default=40, help="seeds 1 to N of a random start")
    parser.add_argument("--parallel", type=int, default=4, help="runs at once in a random start")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build COPY in place of a design or bench file")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    replacements = dict(item.split("=", 1) for item in args.replace)
    program = build(design, build_dir, args.jobs, args.random_start, replacements)
    for original, copy in replacements.items():
        print(f"built with {copy} in place of {original}", flush=True)

    runs = [args.plusargs] if args.plusargs else design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    seeds = range(1, args.seeds + 1) if args.random_start else [None]
    passed = 0
    failed = 0
    for plusargs in runs:
        words = plusargs.split() + [f"+period_ns={period}"]

        # Run each seed of a random start; a plain run has no seed
        def one(seed):
            if seed is None:
                return run_bench(program, words)
            return run_bench(program, words + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])

        with ThreadPoolExecutor(max(1, args.parallel)) as pool:
            results = list(pool.map(one, seeds))
        misses = [(seed, lines) for seed, (ok, lines) in zip(seeds, results) if not ok]
        passed += len(results) - len(misses)
        failed += len(misses)

        if args.random_start:
            count = f": {len(results) - len(misses)} of {len(results)} seeds"
        else:
            count = ""
        if not misses:
            print(f"pass {plusargs}{count}", flush=True)
            continue
        print(f"FAIL {plusargs}{count}", flush=True)
        for seed, lines in misses:
            print(f"  seed {seed}:" if seed is not None else "  exit or fault:")
            for line in lines[:4 if seed is not None else 10]:
                print(f"    {line}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
