#!/usr/bin/env python3
"""The pin comparison on a DEF against itself and against broken copies"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def compare(reference, layout):
    result = subprocess.run([sys.executable, str(HERE / "pin_compare.py"), "--reference", str(reference), str(layout)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def pin_entries(text):
    block = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    return block.start(1), block.group(1)


def move_pin(text):
    """Move the first pin on Metal2, a south pin, one track east"""
    start, block = pin_entries(text)
    place = re.search(r"(- (\S+) [^;]*?\+ LAYER Metal2 [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) N)", block)
    moved = f"{place.group(1)}{int(place.group(3)) + 480} {place.group(4)}{place.group(5)}"
    return text[:start] + block[:place.start()] + moved + block[place.end():] + text[start + len(block):], place.group(2)


def swap_pins(text):
    """Swap the places of two pins"""
    start, block = pin_entries(text)
    places = list(re.finditer(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", block))
    first, second = places[0], places[1]
    swapped = (block[:first.start()] + second.group(0) + block[first.end():second.start()] + first.group(0)
               + block[second.end():])
    return text[:start] + swapped + text[start + len(block):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="a DEF with placed pins and a grid")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    text = args.def_file.read_text()
    failed = 0

    # Each case: name, DEF text, expected exit status, text the report must hold
    moved_text, moved_name = move_pin(text)
    cases = [
        ("same layout", text, 0, "pin compare: PASS"),
        (f"pin {moved_name} moved by one track", moved_text, 1, "FAIL pins: 0 missing, 0 extra, 1 moved"),
        ("two pins swapped", swap_pins(text), 1, "FAIL pins"),
        ("outline one site wider", re.sub(r"^DIEAREA \( 0 0 \) \( (\d+)", lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 480}",
                                          text, count=1, flags=re.M), 1, "FAIL outline"),
        ("no PINS section", re.sub(r"^PINS .*?^END PINS\n", "", text, count=1, flags=re.M | re.S), 2,
         "no PINS section"),
    ]
    for number, (name, case_text, expected, message) in enumerate(cases):
        path = args.work / f"case{number}.def"
        path.write_text(case_text)
        status, output = compare(args.def_file, path)
        if status == expected and message in output:
            print(f"pass {name}: exit {status}, '{message}'", flush=True)
        else:
            failed += 1
            print(f"FAIL {name}: exit {status}, expected {expected} with '{message}'", flush=True)
            for line in output.splitlines()[-5:]:
                print(f"  {line}")

    print(f"{len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
