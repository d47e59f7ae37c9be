"""Each clock gate must close during the workload, or it saves nothing"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
import run_bench_assertions as bench  # noqa: E402

MONITOR = ROOT / "tests" / "gates" / "gate_closing_monitor.sv"
RUN = "+case=workload +duty=80 +nostall"
LINE = re.compile(r"gate closing: (\S+)\.closing_monitor closed on (\d+) of (\d+) edges")


def stuck_text(text, gate):
    """Hold one gate's enable at 1, so that the gate never closes"""
    pattern = re.compile(rf"^(\s*)assign\s+{gate}_enable\s*=\s*(.+?);\s*$")
    lines = text.splitlines()
    found = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        raise ValueError(f"'assign {gate}_enable = ...;' found on {len(found)} lines, expected one")
    indent = pattern.match(lines[found[0]]).group(1)
    lines[found[0]] = f"{indent}assign {gate}_enable = 1'b1;"
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "gate_closing"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--stuck", metavar="FILE:GATE",
                        help="hold the enable of the gate NAME_gate in FILE at 1, to see the check fail")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Hold one enable at 1 on a copy of its file
    replacements = {}
    if args.stuck:
        file, _, gate = args.stuck.partition(":")
        try:
            text = stuck_text((ROOT / file).read_text(), gate)
        except (OSError, ValueError) as error:
            sys.exit(f"gate closing: FAIL, cannot hold {args.stuck} at 1: {error}")
        copy = work / Path(file).name
        copy.write_text(text)
        replacements[file] = str(copy)
        print(f"gate closing: {gate}_enable of {file} held at 1", flush=True)

    # Build and run the workload with a monitor on every clock gate
    program = bench.build(design, work, args.jobs, replacements=replacements, extra=[MONITOR])
    print(f"gate closing: run {RUN}", flush=True)
    try:
        result = subprocess.run([str(program)] + RUN.split() + [f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("gate closing: FAIL, the bench run timed out after 600 s")
    lines = (result.stdout + result.stderr).strip().splitlines()
    (work / "run.log").write_text("\n".join(lines) + "\n")

    # The monitors report after the bench's verdict, which must be a pass
    bench_lines = [line for line in lines if not line.startswith(("- ", "gate closing:"))]
    faults = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line]
    verdict = bench_lines[-1].strip() if bench_lines else ""
    if result.returncode != 0 or faults or verdict != "BENCH PASS":
        shown = faults or bench_lines[-3:]
        sys.exit(f"gate closing: FAIL, the bench run failed (exit {result.returncode}): {' | '.join(shown)}")

    # Judge each gate by its closed edges
    gates = {}
    for line in lines:
        match = LINE.search(line)
        if match:
            gates[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    unparsed = [line for line in lines if line.startswith("gate closing:") and not LINE.search(line)]
    if unparsed:
        sys.exit(f"gate closing: FAIL, unparsed line: {unparsed[0]}")
    if not gates:
        sys.exit("gate closing: FAIL, no monitor reported; is the bind to clock_gate in the build?")
    never = sorted(name for name, (closed, edges) in gates.items() if closed == 0 or edges == 0)
    share = {name: closed / edges for name, (closed, edges) in gates.items() if edges}
    least = min(share, key=share.get)
    print(f"gate closing: {len(gates)} gates, the least closed {least} on {100 * share[least]:.1f}% of its edges")
    if never:
        for name in never:
            print(f"  never closed: {name}")
        sys.exit(f"gate closing: FAIL, {len(never)} of {len(gates)} gates never closed")
    print(f"gate closing: PASS, each of {len(gates)} gates closed during the workload")


if __name__ == "__main__":
    main()
