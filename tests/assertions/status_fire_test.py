"""Status assertion fire test"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
import run_bench_assertions as bench  # noqa: E402

CUT = Path(__file__).resolve().parent / "status_before_next_pass_cut.patch"
CUT_FILE = "rtl/pass_sequencer.sv"
MESSAGE = "a pass ended before the output unit took the last frame's status"
HELD_CASE = "+case=satisfied"


def held_run(design):
    """The bench run of the held-status case, as design.json gives it"""
    runs = [run for run in design["bench"]["plusargs"] if HELD_CASE in run.split() and "+hold=" in run]
    if len(runs) != 1:
        sys.exit(f"expected one run of {HELD_CASE} with +hold= in design.json, found {len(runs)}")
    return runs[0].split()


def design_file(design, name):
    """The design.json entry of an RTL file, such as rtl/pass_sequencer.sv"""
    found = [path for path in design["files"] if path == name or path.endswith(f"/{name}")]
    if len(found) != 1:
        sys.exit(f"{name} is not a design file of design.json")
    return found[0]


def cut_copy(original, work):
    """Copy the sequencer and apply the test cut to the copy"""
    tree = work / "cut_source"
    shutil.rmtree(tree, ignore_errors=True)
    (tree / "rtl").mkdir(parents=True)
    shutil.copy(original, tree / CUT_FILE)
    result = subprocess.run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-d", str(tree), "-i", str(CUT)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit(f"the cut {CUT.name} does not apply to {original}")
    return tree / CUT_FILE


def run(program, words):
    result = subprocess.run([str(program)] + words, cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=".", help="folder of the design.json to build")
    parser.add_argument("--build", default=str(ROOT / "build" / "status_fire_test"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build COPY in place of a design file, such as rtl/pass_sequencer.sv")
    args = parser.parse_args()

    source = Path(args.source)
    design = json.loads((ROOT / source / "design.json").read_text())
    print(f"design files from {source / 'design.json'}", flush=True)
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)
    replacements = {design_file(design, name): str(Path(copy).resolve())
                    for name, copy in (item.split("=", 1) for item in args.replace)}
    sequencer = design_file(design, CUT_FILE)
    words = held_run(design) + [f"+period_ns={design['clocks'][0]['period_ns']}", "+verilator+error+limit+1000"]
    failed = 0

    # Uncut: the held case must pass with every assertion on
    print(f"build the RTL of {source / 'design.json'}", flush=True)
    (work / "plain").mkdir(exist_ok=True)
    program = bench.build(design, work / "plain", args.jobs, replacements=replacements)
    for original, copy in replacements.items():
        print(f"built with {copy} in place of {original}", flush=True)
    print(f"run {' '.join(words[:-2])} on the RTL", flush=True)
    passed, lines = bench.run_bench(program, words)
    if passed:
        print("pass uncut: BENCH PASS, no assertion failed", flush=True)
    else:
        failed += 1
        print("FAIL uncut: the held case did not pass", flush=True)
        for line in lines[:6]:
            print(f"  {line}")

    # Cut: the sequencer lets the next frame's passes end first
    copy = cut_copy(replacements.get(sequencer, ROOT / sequencer), work)
    print(f"build with {copy} in place of {sequencer}", flush=True)
    (work / "cut").mkdir(exist_ok=True)
    program = bench.build(design, work / "cut", args.jobs, replacements={**replacements, sequencer: str(copy)})
    print(f"run {' '.join(words[:-2])} on the cut RTL", flush=True)
    _, lines = run(program, words)
    fired = [line for line in lines if MESSAGE in line]
    if fired:
        print(f"pass cut: status_before_next_pass fired: {fired[0].strip()}", flush=True)
    else:
        failed += 1
        others = [line.strip() for line in lines if "Assertion failed" in line or "BENCH FAIL" in line]
        print("FAIL cut: status_before_next_pass did not fire", flush=True)
        for line in others[:4] or lines[-4:]:
            print(f"  {line}")

    print(f"{2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
