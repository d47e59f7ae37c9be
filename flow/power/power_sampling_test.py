#!/usr/bin/env python3
"""Power sampling on good and broken power logs"""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def sampling(log, args, busy):
    command = [sys.executable, str(HERE / "power_sampling.py"), "--log", str(log), "--units", args.units,
               "--instances", f"{args.signoff}/power/instances.tsv", "--report", f"{args.signoff}/report.json",
               "--busy", *busy]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the main sign-off run")
    parser.add_argument("--run-log", required=True, help="output of the logged bench run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    figures = {line.split()[1]: line.split()[2] for line in Path(args.run_log).read_text().splitlines()
               if line.startswith("FIGURE ")}
    busy = [figures["busy_from_ns"], figures["busy_to_ns"]]
    lines = Path(args.log).read_text().splitlines()
    header = lines[0].split("\t")

    # Drop the column of one row unit, and one cycle from the middle
    column = header.index("row7")
    without_unit = ["\t".join(field for index, field in enumerate(line.split("\t")) if index != column)
                    for line in lines]
    (work / "missing_unit.tsv").write_text("\n".join(without_unit) + "\n")
    middle = len(lines) // 2
    (work / "missing_cycle.tsv").write_text("\n".join(lines[:middle] + lines[middle + 1:]) + "\n")
    (work / "cut.tsv").write_text("\n".join(lines[: len(lines) // 3]) + "\n")

    cases = [
        ("unchanged log", Path(args.log), True, "power sampling: PASSED"),
        ("a unit's column removed", work / "missing_unit.tsv", False, "has no column for row7"),
        ("one cycle removed", work / "missing_cycle.tsv", False, "follows cycle"),
        ("log cut to a third", work / "cut.tsv", False, "does not span the sign-off window"),
    ]
    failed = 0
    for name, log, should_pass, expected in cases:
        status, output = sampling(log, args, busy)
        seen = any(expected in line for line in output)
        good = (status == 0) == should_pass and seen
        failed += not good
        last = output[-1] if output else "no output"
        print(f"power sampling test: {'ok  ' if good else 'MISS'} {name}: exit {status}, {last}", flush=True)
    print(f"power sampling test: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
