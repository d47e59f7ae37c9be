#!/usr/bin/env python3
"""The glitch ratio and the timed run on broken inputs"""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Cells whose delays are cut from the delay file
CUT_CELLS = 40

# Ten core cycles early in the run, for the run that stops after the annotation
SHORT_STRETCH = "9999.57-10070.97"


def run(command):
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy_logs(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for name in ("nets.tsv", "cycles.tsv", "figures.txt"):
        shutil.copy(source / name, target / name)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ratio", required=True, help="ratio command without --timed and --zero")
    parser.add_argument("--timed", required=True)
    parser.add_argument("--zero", required=True)
    parser.add_argument("--sdf", required=True, help="typical delays of the final layout")
    parser.add_argument("--sim", required=True, help="workload run command without --sdf and --work")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    timed, zero = Path(args.timed), Path(args.zero)
    results = []

    def expect(label, command, should_pass, message):
        status, output = run(command)
        lines = [line for line in output.splitlines() if line.strip()]
        found = next((line for line in lines if message in line), None)
        good = (status == 0) == should_pass and found is not None
        results.append(good)
        print(f"glitch ratio test: {'ok  ' if good else 'FAIL'} {label}: exit {status}, "
              f"{found if found else (lines[-1] if lines else 'no output')}", flush=True)

    # Unchanged logs
    expect("unchanged logs", f"{args.ratio} --timed {timed} --zero {zero}", True, "limit")

    # A net left out of the timed log
    broken = copy_logs(timed, work / "missing_net")
    lines = (broken / "nets.tsv").read_text().splitlines(keepends=True)
    victim = next(index for index, line in enumerate(lines) if line.startswith("_0"))
    print(f"glitch ratio test: net {lines[victim].split()[0]} removed from the timed log", flush=True)
    (broken / "nets.tsv").write_text("".join(lines[:victim] + lines[victim + 1:]))
    expect("a net removed", f"{args.ratio} --timed {broken} --zero {zero}", False, "has no toggles of 1 nets")

    # A cycle left out of the zero-delay log
    broken = copy_logs(zero, work / "missing_cycle")
    lines = (broken / "cycles.tsv").read_text().splitlines(keepends=True)
    victim = len(lines) // 2 + 100
    print(f"glitch ratio test: cycle {lines[victim].split()[1]} removed from the zero-delay log", flush=True)
    (broken / "cycles.tsv").write_text("".join(lines[:victim] + lines[victim + 1:]))
    expect("a cycle removed", f"{args.ratio} --timed {timed} --zero {broken}", False, "follows cycle")

    # The timed run's lag one core cycle short, and its bench figures one core cycle off the lag
    lag = re.search(r"--timed-lag-cycles (\d+)", args.ratio)
    short = int(lag.group(1)) - 1 if lag else -1
    expect("a lag one core cycle short", f"{args.ratio} --timed-lag-cycles {short} --timed {timed} --zero {zero}",
           False, "stretch 0 starts with cycle")
    broken = copy_logs(timed, work / "figure_off")
    text = (broken / "figures.txt").read_text()
    text = re.sub(r"(FIGURE peak_from_ns )(\d+)", lambda found: f"{found[1]}{int(found[2]) + 7}", text)
    (broken / "figures.txt").write_text(text)
    print("glitch ratio test: peak_from_ns of the timed run moved 7 ns later", flush=True)
    expect("a bench figure one core cycle off", f"{args.ratio} --timed {broken} --zero {zero}", False,
           "different bench figures")

    # A delay file without some of its cells, run in full
    text = Path(args.sdf).read_text()
    starts = [match.start() for match in re.finditer(r"\n \(CELL\n", text)]
    middle = len(starts) // 2
    start, end = starts[middle], starts[middle + CUT_CELLS]
    damaged = work / "cut.sdf"
    damaged.write_text(text[:start] + text[end:])
    print(f"glitch ratio test: {CUT_CELLS} cells cut from a copy of the delay file", flush=True)
    expect("delays not annotated in full",
           f"{args.sim} --sdf {shlex.quote(str(damaged))} --stretches {SHORT_STRETCH} --annotation-only "
           f"--work {shlex.quote(str(work / 'cut_sdf'))}", False, f"unannotated {CUT_CELLS}")

    passed = sum(results)
    print(f"glitch ratio test: {passed} of {len(results)} {'passed' if passed == len(results) else 'FAILED'}")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
