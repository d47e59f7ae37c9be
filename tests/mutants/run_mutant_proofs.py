#!/usr/bin/env python3
"""Equivalence proofs of the surviving mutants"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Name, number in the sign-off mutant list (None for a mutant of our own), patch, change
SURVIVORS = [
    ("M1", 2, "m1.patch", "u_lane1.backward_apriori is never reset"),
    ("M2", 3, "m2.patch", "u_decoder.g_row[12].row.min_index is never reset"),
    ("M3", 33, "m3.patch", "'!m_axis_tuser' stuck at 1 in u_output.payload_done"),
    ("M4", 101, "m4.patch", "bit 7 of u_lane0.output_word inverted outside start_q"),
    ("M5", 104, "m5.patch", "u_lane0.regen.out_valid is never reset"),
    ("M6", 109, "m6.patch", "'start && !running' inverted as the condition of count_last"),
]
KNOWN_BAD = [
    ("C0", 0, "c0.patch", "u_frame_store.gen_macro[3].fill_hit inverted"),
    ("C1", 1, "c1.patch", "index comparison stuck at 1 in u_input.beat_good"),
    ("R1", None, "r1.patch", "u_output.m_axis_tvalid is never reset"),
]
KNOWN_EQUAL = [
    ("E1", None, "e1.patch", "u_output.payload_done with '!m_axis_tuser' written as a comparison"),
]
MUTANTS = {entry[0]: entry for entry in SURVIVORS + KNOWN_BAD + KNOWN_EQUAL}


def design():
    with open(ROOT / "design.json") as handle:
        return json.load(handle)


def rtl_files():
    return design()["files"]


def run(command, log_path):
    """Run a shell command with its output in a log, and return its exit code and output"""
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, log_path.read_text(errors="replace")


def verdict_of(status, output):
    """Outcome of one proof, from the equivalence recipe's own lines"""
    if status == 0 and "equivalence: PASSED" in output:
        return "equal"
    if "differs from the RTL" in output:
        return "differs"
    if "no answer within" in output:
        return "no answer"
    return "failed"


def prove(name, args):
    """Patch a copy of the RTL, synthesize it and prove it against the RTL both ways"""
    patch = MUTANTS[name][2]
    work = (args.work / name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()
    notes = []

    # Copy the RTL and apply the mutant
    shutil.copytree(ROOT / "rtl", work / "rtl")
    status, output = run(f"patch --batch --forward -p1 -d {work} -i {HERE / patch}", work / "patch.log")
    changed = [path for path in rtl_files() if (work / path).read_bytes() != (ROOT / path).read_bytes()]
    if status != 0 or not changed:
        return name, "failed", [f"the patch did not apply: {output.strip()}"], time.time() - start
    mutated = " ".join(str(work / path) for path in rtl_files())
    original = " ".join(rtl_files())

    # Synthesize the mutated copy
    synth_dir = work / "synth"
    status, output = run(args.synth.format(synth=synth_dir, rtl=mutated), work / "synth.log")
    netlist = synth_dir / f"{design()['top']}.v"
    if status != 0 or not netlist.exists():
        return name, "failed", ["synthesis of the mutated copy failed"], time.time() - start

    # Prove the mutant's netlist against the RTL, and the design's netlist against the mutated RTL
    proofs = [
        ("forward", netlist, original, synth_dir / "stages"),
        ("backward", args.netlist.resolve(), mutated, args.stages.resolve()),
    ]
    verdicts = []
    for direction, candidate, reference, stages in proofs[:1 if args.forward_only else 2]:
        command = args.equivalence.format(netlist=candidate, reference=reference, stages=stages,
                                          work=work / direction)
        began = time.time()
        status, output = run(command, work / f"{direction}.log")
        verdict = verdict_of(status, output)
        verdicts.append(verdict)
        notes.append(f"{direction} {verdict} in {time.time() - began:.0f} s")
        print(f"mutant {name}: {direction} proof {verdict} ({time.time() - began:.0f} s), "
              f"log in {work / (direction + '.log')}", flush=True)
        if verdict != "equal":
            break

    # Equal only if every proof passed; a difference anywhere decides
    for outcome in ("differs", "failed", "no answer"):
        if outcome in verdicts:
            return name, outcome, notes, time.time() - start
    return name, "equal", notes, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--synth", required=True, help="command with {synth} and {rtl}")
    parser.add_argument("--equivalence", required=True, help="command with {netlist}, {reference}, {stages}, {work}")
    parser.add_argument("--netlist", type=Path, required=True, help="the design's synthesized netlist")
    parser.add_argument("--stages", type=Path, required=True, help="its synthesis stages")
    parser.add_argument("--expect", choices=["equal", "differs"], default="equal")
    parser.add_argument("--forward-only", action="store_true", help="skip the proof of the design's netlist")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    names = args.names or [entry[0] for entry in SURVIVORS]
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        sys.exit(f"mutant proofs: unknown mutant {' '.join(unknown)}")
    for path in (args.netlist, args.stages):
        if not path.exists():
            sys.exit(f"mutant proofs: missing {path}")

    # Run the proofs, a few side by side
    print(f"mutant proofs: {len(names)} mutants in {args.work}, expecting {args.expect}", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: prove(name, args), names))

    # Report one line per mutant
    passed = 0
    failed = 0
    for name, verdict, notes, seconds in results:
        _, number, _, change = MUTANTS[name]
        label = f"number {number}" if number is not None else "own mutant"
        print(f"mutant {name} ({label}, {change}): {verdict}, {seconds:.0f} s ({'; '.join(notes)})")
        if verdict == args.expect:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
