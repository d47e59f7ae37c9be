#!/usr/bin/env python3
"""Final equivalence step on broken netlists"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUNNER = ROOT / "signoff" / "own" / "run_signoff.py"
OUTPUT_PINS = {"X", "Y", "Q", "GCLK"}
SEQUENTIAL_CELLS = ("sg13g2_sdfrbpq", "sg13g2_dllrq", "sg13g2_slgcp")
CHANGED_CELL = "sg13g2_and2_1"
CHANGED_TO = "sg13g2_or2_1"
SPARE_GATE = "sg13g2_nand2_1"
RENAMED = "spare_renamed_0"


def tokens(text):
    """Verilog tokens, with escaped names kept whole"""
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
        elif character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[position:end]
            position = end
        elif character.isalnum() or character in "_$":
            match = re.compile(r"[\w$]+(\[\d+\])?").match(text, position)
            yield match.group(0)
            position = match.end()
        else:
            yield character
            position += 1


def instances(text):
    """(cell, name, {pin: [nets]}) of each instance of the top module"""
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statement = []
    for token in tokens(body):
        if token != ";":
            statement.append(token)
            continue
        if len(statement) > 3 and statement[2] == "(" and statement[0] not in ("input", "output", "wire", "assign"):
            pins = {}
            pin = None
            depth = 0
            for item in statement[3:]:
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                elif item == "." and depth == 0:
                    pin = ""
                elif pin == "" and depth == 0:
                    pin = item
                    pins[pin] = []
                elif depth >= 1 and pin and item not in ("{", "}", ","):
                    pins[pin].append(item)
            yield statement[0], statement[1], pins
        statement = []


def gate_near_macro(text):
    """The changed cell nearest to a macro input pin, through logic alone"""
    drivers = {}
    macro_pins = []
    for cell, name, pins in instances(text):
        if cell.startswith("RM_"):
            macro_pins += [(f"{name}/{pin}", net) for pin, nets in sorted(pins.items()) if "DOUT" not in pin
                           for net in nets]
        elif cell.startswith("sg13g2_") and not cell.startswith(SEQUENTIAL_CELLS):
            inputs = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
            for pin in OUTPUT_PINS & set(pins):
                for net in pins[pin]:
                    drivers[net] = (cell, name, inputs)
    queue = deque((net, [pin]) for pin, net in sorted(macro_pins))
    seen = set()
    while queue:
        net, path = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        cell, name, inputs = drivers[net]
        path = path + [f"{name} ({cell})"]
        if cell == CHANGED_CELL:
            return name, path
        for source in inputs:
            queue.append((source, path))
    return None, None


def run_step(case, netlist, command, work, environment):
    """The runner's equivalence step on one netlist: (passed, output lines)"""
    step_command = command.format(netlist=netlist, name=f"final_break_{case}")
    arguments = [sys.executable, str(RUNNER), "--work", str(work / case), "--steps", "equivalence_final",
                 "--equivalence", step_command]
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, env=environment)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.lstrip().startswith(("equivalence:", "step ", "SIGN-OFF")):
            print(f"  {line.strip()}", flush=True)
    return result.returncode == 0 and "SIGN-OFF PASS" in lines, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--equivalence", required=True, help="step command, with {netlist} and {name}")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    text = Path(args.netlist).read_text()

    # Copy the netlist unchanged, and with one gate changed
    unchanged = work / "unchanged.v"
    shutil.copyfile(args.netlist, unchanged)
    name, path = gate_near_macro(text)
    if name is None:
        print(f"break test: FAIL, no {CHANGED_CELL} found in the logic before a macro pin")
        return 1
    print(f"break test: changing {name} from {CHANGED_CELL} to {CHANGED_TO}, before {' <- '.join(path)}")
    pattern = re.compile(r"^(\s*)" + re.escape(CHANGED_CELL) + r"(\s+" + re.escape(name) + r"\s*\()", re.M)
    broken_text, count = pattern.subn(r"\1" + CHANGED_TO + r"\2", text)
    if count != 1:
        print(f"break test: FAIL, {count} instances named {name}")
        return 1
    broken = work / "gate_changed.v"
    broken.write_text(broken_text)

    # Copy it with a spare driving the changed cell's output net, with a spare
    # driving a net that reaches a macro only inside a bus, and with the cell
    # renamed into the spares' namespace
    cells = list(instances(text))
    output_net = next(pins["X"][0] for cell, gate, pins in cells if gate == name)
    bus = re.search(r"\.\w+\(\{\s*([^\s,{}]+)", text)
    if bus is None:
        print("break test: FAIL, no pin connected to a bus")
        return 1
    bus_net = bus.group(1)
    spare = next((gate for cell, gate, pins in cells if cell == SPARE_GATE and gate.startswith("spare_")
                  and "Y" not in pins), None)
    if spare is None:
        print(f"break test: FAIL, no {SPARE_GATE} spare with an open output")
        return 1
    print(f"break test: spare {spare} to drive {output_net} and then {bus_net}, {name} to be renamed {RENAMED}")
    spare_pattern = re.compile(r"^(\s*" + SPARE_GATE + r"\s+" + re.escape(spare) + r"\s*\()", re.M)
    spare_text, count = spare_pattern.subn(lambda found: f"{found.group(1)}.Y({output_net} ), ", text)
    bus_text, _ = spare_pattern.subn(lambda found: f"{found.group(1)}.Y({bus_net} ), ", text)
    renamed_text, renamed = re.subn(r"^(\s*" + re.escape(CHANGED_CELL) + r"\s+)" + re.escape(name) + r"(\s*\()",
                                    lambda found: f"{found.group(1)}{RENAMED}{found.group(2)}", text, flags=re.M)
    if count != 1 or renamed != 1:
        print(f"break test: FAIL, {count} spares named {spare}, {renamed} cells named {name}")
        return 1
    spare_driving = work / "spare_driving.v"
    spare_driving.write_text(spare_text)
    spare_bus = work / "spare_into_bus.v"
    spare_bus.write_text(bus_text)
    renamed_cell = work / "renamed_cell.v"
    renamed_cell.write_text(renamed_text)

    # Run each case through the runner's step
    cases = [
        ("unchanged", unchanged, {}, True, "equivalence: PASSED"),
        ("gate", broken, {}, False, "differs from the RTL"),
        ("diodes", unchanged, {"EQUIV_INERT_CELLS": ""}, False, "cells let off"),
        ("spare_driving", spare_driving, {}, False, "spare output"),
        ("spare_into_bus", spare_bus, {}, False, "spare output"),
        ("renamed_cell", renamed_cell, {}, False, "spare output"),
    ]
    wrong = []
    for case, netlist, settings, want_pass, says in cases:
        expected = "a pass" if want_pass else f"a failure that says '{says}'"
        print(f"break test: {case}, expecting {expected}", flush=True)
        passed, lines = run_step(case, netlist, args.equivalence, work, dict(os.environ, **settings))
        good = passed == want_pass and any(says in line for line in lines)
        print(f"break test: {case} {'as expected' if good else 'WRONG'}", flush=True)
        if not good:
            wrong.append(case)

    if wrong:
        print(f"equivalence break test: FAIL, {' '.join(wrong)} not as expected")
        return 1
    print(f"equivalence break test: PASS, all {len(cases)} cases as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
