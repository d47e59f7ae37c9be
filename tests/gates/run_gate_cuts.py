"""Enable cuts: each clock gate opened one cycle late must fire its assertion"""

import argparse
import json
import re
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
import run_bench_assertions as bench  # noqa: E402

CUTS = ROOT / "tests" / "gates" / "cuts.toml"
KEYS = {"file", "gate", "clock", "run"}


def message(gate):
    return f"{gate}_gate closed while its registers load"


def load_rows(path):
    rows = tomllib.loads(Path(path).read_text()).get("cut", [])
    if not rows:
        sys.exit(f"{path} has no [[cut]] rows")
    for number, row in enumerate(rows, 1):
        if set(row) != KEYS:
            sys.exit(f"{path}: row {number} has keys {sorted(row)}, expected {sorted(KEYS)}")
    names = [f"{row['file']}:{row['gate']}" for row in rows]
    doubles = sorted({name for name in names if names.count(name) > 1})
    if doubles:
        sys.exit(f"{path}: listed twice: {', '.join(doubles)}")
    return rows


def cut_text(text, gate, clock):
    """Open the gate one cycle late: AND its enable with the enable's last value"""
    pattern = re.compile(rf"^(\s*)assign\s+{gate}_enable\s*=\s*(.+?);\s*$")
    lines = text.splitlines()
    found = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        raise ValueError(f"'assign {gate}_enable = ...;' found on {len(found)} lines, expected one")
    number = found[0]
    indent, expression = pattern.match(lines[number]).groups()
    lines[number:number + 1] = [
        f"{indent}logic {gate}_enable_last;",
        f"{indent}always_ff @(posedge {clock}) {gate}_enable_last <= {expression};",
        f"{indent}assign {gate}_enable = ({expression}) && {gate}_enable_last;",
    ]
    return "\n".join(lines) + "\n"


def drop_assertion(text, gate):
    """Remove the gate-closed assertion, for the harness's own test"""
    lines = text.splitlines()
    end = next((number for number, line in enumerate(lines) if message(gate) in line), None)
    if end is None:
        raise ValueError(f"no assertion with '{message(gate)}'")
    start = end
    while start > 0 and not re.search(r"\bassert\b", lines[start]):
        start -= 1
    del lines[start:end + 1]
    return "\n".join(lines) + "\n"


def run_row(row, design, work, jobs, period, without_assertion):
    name = f"{Path(row['file']).stem}:{row['gate']}"
    row_dir = work / f"{Path(row['file']).stem}_{row['gate']}"
    row_dir.mkdir(parents=True, exist_ok=True)
    source = ROOT / row["file"]
    try:
        text = cut_text(source.read_text(), row["gate"], row["clock"])
        if without_assertion:
            text = drop_assertion(text, row["gate"])
    except (OSError, ValueError) as error:
        return name, False, str(error)
    copy = row_dir / source.name
    copy.write_text(text)

    print(f"{name}: build with the cut enable", flush=True)
    try:
        program = bench.build(design, row_dir, jobs, replacements={row["file"]: str(copy)})
    except SystemExit as error:
        return name, False, f"build failed ({error})"

    print(f"{name}: run {row['run']}", flush=True)
    words = row["run"].split() + [f"+period_ns={period}"]
    passed, lines = bench.run_bench(program, words)
    (row_dir / "run.log").write_text("\n".join(lines) + "\n")
    if passed:
        return name, False, "the bench passed with the cut enable and no assertion fired"
    if any(line.startswith("timed out") for line in lines):
        return name, False, lines[0]
    full = (row_dir / "run.log").read_text()
    if message(row["gate"]) in full:
        return name, True, f"'{message(row['gate'])}' fired"
    return name, False, f"'{message(row['gate'])}' did not fire: {' | '.join(lines[:3])}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cuts", default=str(CUTS))
    parser.add_argument("--build", default=str(ROOT / "build" / "gate_cuts"))
    parser.add_argument("--parallel", type=int, default=4, help="rows at once")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each row's build")
    parser.add_argument("--only", action="append", default=[], metavar="GATE",
                        help="run only this gate, as NAME or FILE_STEM:NAME")
    parser.add_argument("--without-assertion", action="store_true",
                        help="also remove each gate's assertion from its copy; every row must then fail")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    rows = load_rows(args.cuts)
    if args.only:
        rows = [row for row in rows if row["gate"] in args.only
                or f"{Path(row['file']).stem}:{row['gate']}" in args.only]
        if not rows:
            sys.exit(f"no row for {', '.join(args.only)}")
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"enable cuts: {len(rows)} gates, {args.parallel} at once", flush=True)

    def one(row):
        result = run_row(row, design, work, args.jobs, period, args.without_assertion)
        print(f"{'pass' if result[1] else 'FAIL'} {result[0]}: {result[2]}", flush=True)
        return result

    with ThreadPoolExecutor(max(1, args.parallel)) as pool:
        results = list(pool.map(one, rows))

    failed = [name for name, passed, _ in results if not passed]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
