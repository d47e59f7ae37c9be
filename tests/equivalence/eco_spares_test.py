#!/usr/bin/env python3
"""Final equivalence step with used spare cells"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from final_break_test import CHANGED_CELL, RUNNER, ROOT, gate_near_macro, instances  # noqa: E402

PAIR_IN = "eco_pair_in"
PAIR_MID = "eco_pair_mid"


def statement_span(text, cell, name):
    """Start and end of one instance statement"""
    found = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not found:
        raise ValueError(f"no {cell} {name}")
    return found.start(), text.index(";", found.end()) + 1


def insert_pair(text):
    """Copy of a netlist with two spare inverters of one cluster put between a
    gate before a macro and its loads. Return the copy, the gate and the pair."""
    gate, path = gate_near_macro(text)
    if gate is None:
        raise ValueError(f"no {CHANGED_CELL} found in the logic before a macro pin")
    cells = list(instances(text))
    open_inverters = {name for cell, name, pins in cells
                      if cell == "sg13g2_inv_1" and name.startswith("spare_") and "Y" not in pins}
    cluster = next((name[:-len("_inv_0")] for name in sorted(open_inverters)
                    if name.endswith("_inv_0") and name[:-len("_0")] + "_1" in open_inverters), None)
    if cluster is None:
        raise ValueError("no cluster with both spare inverters open")
    pair = [f"{cluster}_inv_0", f"{cluster}_inv_1"]

    # Move the gate onto the pair's input, and the pair's output onto the gate's net
    start, end = statement_span(text, CHANGED_CELL, gate)
    statement = text[start:end]
    output = re.search(r"\.X\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    if not output:
        raise ValueError(f"{gate} has no output connection")
    net = output.group(1)
    text = text[:start] + statement[:output.start()] + f".X({PAIR_IN})" + statement[output.end():] + text[end:]
    for name, source, target in ((pair[0], PAIR_IN, PAIR_MID), (pair[1], PAIR_MID, net)):
        start, end = statement_span(text, "sg13g2_inv_1", name)
        text = text[:start] + f" sg13g2_inv_1 {name} (.A({source}), .Y({target}));" + text[end:]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first_wire.start()] + f" wire {PAIR_IN};\n wire {PAIR_MID};\n" + text[first_wire.start():]
    return text, gate, pair, path


def run_step(case, netlist, used, command, work):
    """The runner's equivalence step on one netlist and list: (passed, output lines)"""
    step_command = command.format(netlist=netlist, name=f"eco_spares_{case}", used=used or "")
    arguments = [sys.executable, str(RUNNER), "--work", str(work / case), "--steps", "equivalence_final",
                 "--equivalence", step_command]
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, env=dict(os.environ))
    lines = result.stdout.splitlines()
    for line in lines:
        if line.lstrip().startswith(("equivalence:", "step ", "SIGN-OFF")):
            print(f"  {line.strip()}", flush=True)
    return result.returncode == 0 and "SIGN-OFF PASS" in lines, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist whose spares are all unused")
    parser.add_argument("--work", required=True)
    parser.add_argument("--equivalence", required=True, help="step command, with {netlist}, {name} and {used}")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        text, gate, pair, path = insert_pair(Path(args.netlist).read_text())
    except ValueError as error:
        print(f"eco spares test: FAIL, {error}")
        return 1
    print(f"eco spares test: {pair[0]} and {pair[1]} put after {gate}, before {' <- '.join(path)}")
    netlist = work / "pair.v"
    netlist.write_text(text)

    # Lists of used spares: right, empty, short, with a cell that is no
    # spare, and with an unused spare
    cluster = pair[0].rsplit("_inv_", 1)[0]
    lists = {"listed": pair, "half_listed": pair[:1], "stranger": pair + [gate],
             "overlisted": pair + [f"{cluster}_nand2_0"]}
    for case, names in lists.items():
        (work / f"{case}.list").write_text("\n".join(names) + "\n")
    cases = [
        ("listed", work / "listed.list", True, "2 used spares kept as function cells"),
        ("unlisted", None, False, "spare output"),
        ("half_listed", work / "half_listed.list", False, "spare output"),
        ("stranger", work / "stranger.list", False, "are not cells named"),
        ("overlisted", work / "overlisted.list", False, "spare output"),
    ]
    wrong = []
    for case, used, want_pass, says in cases:
        expected = "a pass" if want_pass else f"a failure that says '{says}'"
        print(f"eco spares test: {case}, expecting {expected}", flush=True)
        passed, lines = run_step(case, netlist, used, args.equivalence, work)
        good = passed == want_pass and any(says in line for line in lines)
        print(f"eco spares test: {case} {'as expected' if good else 'WRONG'}", flush=True)
        if not good:
            wrong.append(case)

    if wrong:
        print(f"eco spares test: FAIL, {' '.join(wrong)} not as expected")
        return 1
    print(f"eco spares test: PASS, all {len(cases)} cases as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
