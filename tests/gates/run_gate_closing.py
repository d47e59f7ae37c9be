"""Each clock gate must close during the workload, or it saves nothing"""

import argparse
import json
import re
import sys
from pathlib import Path

from monitored_bench import ROOT, run_monitored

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
    gates = run_monitored(design, work, args.jobs, replacements, MONITOR, RUN, "gate closing", LINE)

    # Judge each gate by its closed edges
    never = sorted(name for name, (closed, edges) in gates.items() if closed == 0 or edges == 0)
    share = {name: closed / edges for name, (closed, edges) in gates.items() if edges}
    if share:
        least = min(share, key=share.get)
        print(f"gate closing: {len(gates)} gates, the least closed {least} on {100 * share[least]:.1f}% of its edges")
    if never:
        for name in never:
            print(f"  never closed: {name}")
        sys.exit(f"gate closing: FAIL, {len(never)} of {len(gates)} gates never closed")
    print(f"gate closing: PASS, each of {len(gates)} gates closed during the workload")


if __name__ == "__main__":
    main()
