#!/usr/bin/env python3
"""Test of the floorplan check on deliberately broken inputs"""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")

results = {"passed": 0, "failed": 0}


def run_check(placed, floorplan, settings):
    run = subprocess.run([sys.executable, CHECK, "--settings", settings, "--floorplan", floorplan, placed],
                         capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def report(name, condition, detail):
    results["passed" if condition else "failed"] += 1
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)


def move_pin(text):
    """Put m_axis_tvalid on the west edge"""
    pattern = r"(- m_axis_tvalid .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))"
    broken, count = re.subn(pattern, r"\g<1>0\g<3>", text, count=1, flags=re.S)
    return broken if count else None


def rotate_macro(text):
    """Turn the first SRAM by 180 degrees"""
    pattern = r"(- \S+ RM_IHPSG13_\S+ \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(N|FS)( ;)"
    broken, count = re.subn(pattern, r"\g<1>S\g<3>", text, count=1)
    return broken if count else None


def drop_blockages(text):
    """Remove the soft blockages at the channel mouths"""
    broken, count = re.subn(r"^\s*- PLACEMENT \+ SOFT RECT[^;]*;\n", "", text, flags=re.M)
    return broken if count else None


def row_in_halo(text):
    """Add a row 5 um below the first SRAM"""
    macro = re.search(r"- \S+ RM_IHPSG13_\S+ \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text)
    row = re.search(r"^ROW \S+ (\S+) .*$", text, re.M)
    if not macro or not row:
        return None
    x, y = int(macro.group(1)), int(macro.group(2)) - 5000 - 3780
    line = f"ROW ROW_BROKEN {row.group(1)} {x} {y} N DO 100 BY 1 STEP 480 0 ;"
    return text[:row.start()] + line + "\n" + text[row.start():]


def unscan_flop(text):
    """Turn one scan flop back into a plain flop"""
    broken, count = re.subn(r"( sg13g2_)sdfrbpq_1( \+)", r"\1dfrbpq_1\2", text, count=1)
    return broken if count else None


def net_statements(text):
    """The NETS section as a list of statements, and a function that puts them back"""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return None, None
    statements = section.group(1).split(";")

    def rebuild(changed):
        return text[:section.start(1)] + ";".join(changed) + text[section.end(1):]
    return statements, rebuild


def find_net(statements, entry):
    for index, statement in enumerate(statements):
        if entry in statement:
            return index
    return None


def move_entry(statements, entry, target):
    """Move a pin entry such as '( NAME SCD )' from its net to the net at index target"""
    source = find_net(statements, entry)
    statements[source] = statements[source].replace(" " + entry, "", 1)
    head, plus, tail = statements[target].partition(" +")
    statements[target] = head + " " + entry + plus + tail


def cut_chain(text):
    """Take the scan input of a flop in the middle of a chain off its net"""
    statements, rebuild = net_statements(text)
    if statements is None:
        return None
    for index, statement in enumerate(statements):
        if "( PIN scan_in" in statement:
            continue
        match = re.search(r" \( \S+ SCD \)", statement)
        if match:
            statements[index] = statement[:match.start()] + statement[match.end():]
            return rebuild(statements)
    return None


def shorten_chain(text):
    """Take the first three flops out of chain 0, each shifting its own output back in"""
    statements, rebuild = net_statements(text)
    if statements is None:
        return None
    start = find_net(statements, "( PIN scan_in[0] )")
    if start is None:
        return None
    flops = []
    net = start
    for _ in range(4):
        match = re.search(r"\( (\S+) SCD \)", statements[net])
        if not match:
            return None
        flops.append(match.group(1))
        net = find_net(statements, f"( {match.group(1)} Q )")
        if net is None:
            return None
    outputs = [find_net(statements, f"( {flop} Q )") for flop in flops[:3]]
    for flop, output in zip(flops[:3], outputs):
        move_entry(statements, f"( {flop} SCD )", output)
    move_entry(statements, f"( {flops[3]} SCD )", start)
    return rebuild(statements)


def move_scan_port(text):
    """Put scan_out[5] on the east edge"""
    die = re.search(r"^DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+-?\d+\s*\)", text, re.M)
    pattern = r"(- scan_out\[5\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))"
    if not die:
        return None
    broken, count = re.subn(pattern, r"\g<1>" + die.group(1) + r"\g<3>", text, count=1, flags=re.S)
    return broken if count else None


def raise_utilization(text):
    """Aim the settings at 60% utilization"""
    broken, count = re.subn(r"^set target_utilization \S+", "set target_utilization 0.60", text, flags=re.M)
    return broken if count else None


# Each broken input, the file it changes and the check that must fail
CASES = [
    ("pin on the wrong edge", "placed", move_pin, "pin sides"),
    ("rotated macro", "placed", rotate_macro, "orientation"),
    ("no soft blockages", "placed", drop_blockages, "channel mouth"),
    ("row inside a halo", "placed", row_in_halo, "halo"),
    ("plain flop left", "placed", unscan_flop, "scan flops"),
    ("scan chain cut", "placed", cut_chain, "scan chain count"),
    ("scan chain shortened", "placed", shorten_chain, "scan chain balance"),
    ("scan port off the south edge", "placed", move_scan_port, "scan ports south"),
    ("utilization target", "settings", raise_utilization, "settings: utilization target"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True, help="folder for the broken copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    print("check_floorplan_test: the check must pass on the design and fail on each broken copy", flush=True)
    status, output = run_check(arguments.placed, arguments.floorplan, arguments.settings)
    report("unchanged inputs", status == 0, f"exit {status}")
    if status != 0:
        print(output)

    sources = {"placed": arguments.placed, "settings": arguments.settings}
    for name, target, breaker, expected in CASES:
        with open(sources[target]) as handle:
            broken = breaker(handle.read())
        if broken is None:
            report(name, False, f"could not break {sources[target]}")
            continue
        stem = re.sub(r"\W+", "_", name)
        path = os.path.join(arguments.work, f"{stem}_{os.path.basename(sources[target])}")
        with open(path, "w") as handle:
            handle.write(broken)
        paths = dict(sources, **{target: path})
        status, output = run_check(paths["placed"], arguments.floorplan, paths["settings"])
        failed = [line for line in output.splitlines() if line.startswith("FAIL") and expected in line]
        report(name, status == 1 and bool(failed),
               f"exit {status}, {failed[0] if failed else f'no failure of {expected}'}")

    print(f"check_floorplan_test: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
