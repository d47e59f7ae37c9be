#!/usr/bin/env python3
"""Equivalence of the RTL with the release RTL, unit by unit"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
VIEWS = HERE / "views"
UNITS = HERE / "release_units.toml"
CUTS = ROOT / "tests" / "gates" / "cuts.toml"
sys.path.insert(0, str(ROOT / "tests" / "gates"))
from run_gate_cuts import cut_text  # noqa: E402

CLOCK_PERIOD_NS = 7.14


def run(command, log_path):
    """Run a shell command from the repository with its output in a log"""
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, Path(log_path).read_text(errors="replace")


def verdict_of(status, output):
    """Outcome of one proof, from the equivalence recipe's own lines"""
    if status == 0 and "equivalence: PASSED" in output:
        return "equal"
    if "differs from the RTL" in output:
        return "differs"
    if "no answer within" in output:
        return "no answer"
    return "failed"


def extract_release(commit, target):
    """Write rtl/ and design.json of the release commit into target"""
    check = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if check.returncode != 0:
        sys.exit(f"release equivalence: FAILED, commit {commit} is not in this repository's history "
                 f"(a shallow clone lacks it; fetch the full history)")
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    archive = subprocess.run(f"git -C {ROOT} archive {commit} rtl design.json | tar -x -C {target}",
                             shell=True, capture_output=True, text=True)
    if archive.returncode != 0 or not (target / "design.json").exists():
        sys.exit(f"release equivalence: FAILED, git archive of {commit} did not give rtl/ and design.json "
                 f"({archive.stderr.strip()})")
    print(f"release equivalence: release RTL of {commit} in {target}", flush=True)


def load_units(path):
    units = tomllib.loads(Path(path).read_text()).get("unit", [])
    if not units:
        sys.exit(f"{path} has no [[unit]] rows")
    required = {"name", "module", "clocks", "resets", "held"}
    for unit in units:
        missing = required - set(unit)
        if missing:
            sys.exit(f"{path}: unit {unit.get('name', '?')} lacks {', '.join(sorted(missing))}")
    return units


def cut_clock(file, gate):
    """The free clock of a listed gate, from the enable-cut list"""
    rows = tomllib.loads(CUTS.read_text()).get("cut", [])
    for row in rows:
        if row["file"] == file and row["gate"] == gate:
            return row["clock"]
    sys.exit(f"release equivalence: {file}:{gate} is not in {CUTS.relative_to(ROOT)}")


def set_parameter(text, module, name, value):
    """Change the default of one parameter of a module"""
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {module}")
    pattern = re.compile(rf"(parameter\s+int\s+{name}\s*=\s*)([^,)\s]+)")
    header_end = text.index(");", start.end())
    found = list(pattern.finditer(text, start.end(), header_end))
    if len(found) != 1:
        raise ValueError(f"parameter {name} of {module} found {len(found)} times, expected once")
    match = found[0]
    return text[:match.start(2)] + value + text[match.end(2):]


def add_inputs(text, module, names):
    """Add unused 1-bit inputs to a module's ports, after its rst_n"""
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {module}")
    header_end = text.index(");", start.end())
    anchor = re.compile(r"^(\s*)input\s+logic\s+rst_n,\s*$", re.M)
    found = list(anchor.finditer(text, start.end(), header_end))
    if len(found) != 1:
        raise ValueError(f"input rst_n of {module} found {len(found)} times, expected once")
    indent = found[0].group(1)
    added = "".join(f"\n{indent}input  logic {name}," for name in names)
    return text[:found[0].end()] + added + text[found[0].end():]


def copy_design(source, target, unit, cut=None, inputs=()):
    """Copy a design's RTL with the SRAM views, the unit's parameters and an optional cut"""
    files = json.loads((source / "design.json").read_text())["files"]
    shutil.rmtree(target, ignore_errors=True)
    (target / "rtl").mkdir(parents=True)
    copied = []
    for path in files:
        name = Path(path).name
        view = VIEWS / name
        text = (view if view.exists() else source / path).read_text()
        if re.search(rf"^module\s+{unit['module']}\b", text, re.M):
            for parameter, value in unit.get("parameters", {}).items():
                text = set_parameter(text, unit["module"], parameter, value)
            if inputs:
                text = add_inputs(text, unit["module"], inputs)
        if cut and path == cut[0]:
            text = cut_text(text, cut[1], cut[2])
        destination = target / "rtl" / name
        destination.write_text(text)
        copied.append(str(destination))
    return copied


def write_constraints(unit, path):
    """Clocks of the unit's ports, for its synthesis"""
    if unit.get("whole"):
        return ROOT / "flow" / "constraints" / "func.sdc"
    lines = [f"create_clock -name {clock} -period {CLOCK_PERIOD_NS} [get_ports {clock}]" for clock in unit["clocks"]]
    path.write_text("\n".join(lines) + "\n")
    return path


def prove_unit(unit, direction, args, release_dir, cut):
    """Synthesize one side of a unit and prove it against the other side's RTL"""
    work = (args.work / unit["name"]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    gated = copy_design(args.design, work / "gated", unit, cut)
    release = copy_design(release_dir, work / "release", unit, inputs=unit.get("release_inputs", []))
    candidate, reference = (gated, release) if direction == "forward" else (release, gated)
    side = "gated" if direction == "forward" else "release"

    # Synthesize the candidate side
    sdc = write_constraints(unit, work / "clocks.sdc")
    synth_dir = work / f"{direction}_synth"
    began = time.time()
    command = args.synth.format(top=unit["module"], synth=synth_dir, sdc=sdc, rtl=" ".join(candidate))
    status, output = run(command, work / f"{direction}_synth.log")
    netlist = synth_dir / f"{unit['module']}.v"
    if status != 0 or not netlist.exists():
        return "failed", f"synthesis of the {side} copy failed, see {work / (direction + '_synth.log')}", 0.0
    print(f"release equivalence: {unit['name']} {direction}: {side} copy synthesized "
          f"({time.time() - began:.0f} s)", flush=True)

    # Prove its netlist against the other copy's RTL
    began = time.time()
    command = args.equivalence.format(
        top=unit["module"], netlist=netlist, work=work / f"{direction}_proof", stages=synth_dir / "stages",
        reference=" ".join(reference), clocks=" ".join(unit["clocks"]), resets=" ".join(unit["resets"]),
        held=" ".join(unit["held"]), removed=" ".join(unit.get("removed", [])))
    log = work / f"{direction}.log"
    status, output = run(command, log)
    seconds = time.time() - began
    points = next((line for line in output.splitlines() if "compare points compared" in line), "")
    return verdict_of(status, output), f"{points.removeprefix('equivalence: ')}; log in {log}", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--release", required=True, help="commit of the reference RTL")
    parser.add_argument("--synth", required=True, help="command with {top}, {synth}, {sdc} and {rtl}")
    parser.add_argument("--equivalence", required=True,
                        help="command with {top}, {netlist}, {work}, {stages}, {reference}, {clocks}, "
                             "{resets}, {held} and {removed}")
    parser.add_argument("--units", default=str(UNITS))
    parser.add_argument("--design", type=Path, default=ROOT,
                        help="checkout whose design.json and rtl/ give the gated side")
    parser.add_argument("--only", action="append", default=[], metavar="UNIT")
    parser.add_argument("--direction", choices=["forward", "backward", "both"], default="both")
    parser.add_argument("--cut", metavar="FILE:GATE", help="cut this gate's enable by one cycle in the gated copy")
    parser.add_argument("--expect", choices=["equal", "differs"], default="equal")
    args = parser.parse_args()

    units = load_units(args.units)
    if args.only:
        unknown = sorted(set(args.only) - {unit["name"] for unit in units})
        if unknown:
            sys.exit(f"release equivalence: unknown unit {' '.join(unknown)}")
        units = [unit for unit in units if unit["name"] in args.only]
    else:
        units = [unit for unit in units if not unit.get("whole")]
    cut = None
    if args.cut:
        file, gate = args.cut.split(":")
        cut = (file, gate, cut_clock(file, gate))
        print(f"release equivalence: the gated copy opens {file}:{gate}_gate one cycle late", flush=True)
    directions = ["forward", "backward"] if args.direction == "both" else [args.direction]

    args.design = args.design.resolve()
    if not (args.design / "design.json").exists():
        sys.exit(f"release equivalence: no design.json in {args.design}")
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    release_dir = args.work / "release"
    extract_release(args.release, release_dir)

    # Prove each unit, each way
    results = []
    for unit in units:
        for direction in directions:
            try:
                verdict, note, seconds = prove_unit(unit, direction, args, release_dir, cut)
            except (OSError, ValueError) as error:
                verdict, note, seconds = "failed", str(error), 0.0
            print(f"release equivalence: {unit['name']} {direction}: {verdict} ({seconds:.0f} s), {note}",
                  flush=True)
            results.append((unit["name"], direction, verdict, seconds))

    # Summarize; only the expected verdict on every proof passes
    print(f"{'unit':<12} {'direction':<10} {'verdict':<10} {'seconds':>8}")
    for name, direction, verdict, seconds in results:
        print(f"{name:<12} {direction:<10} {verdict:<10} {seconds:>8.0f}")
    missed = [result for result in results if result[2] != args.expect]
    print(f"release equivalence: {len(results) - len(missed)} of {len(results)} proofs {args.expect}, "
          f"expected {args.expect}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
