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
    pattern = r"(- m_axis_tvalid .*?\+ PLACED \( )(-?\d+)( -?\d+ \))"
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
