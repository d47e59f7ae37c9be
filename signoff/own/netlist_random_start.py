#!/usr/bin/env python3
"""Bench runs of a netlist from random flop states"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

from four_state_sim import CELL_DIR, SRAM_CORES, SRAM_DIR, netlist_macros

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
from run_bench_assertions import run_bench  # noqa: E402

TITLE = "own netlist_random_start"


def verdict(passed, text, start):
    print(f"{TITLE}: {'PASS' if passed else 'FAIL'}, {text}, {time.monotonic() - start:.0f} s", flush=True)
    return 0 if passed else 1


def file_list(netlist, design, work):
    """The kit's cell and SRAM models, the netlist and the bench, in a file list for the simulator"""
    macros = netlist_macros(netlist.read_text())
    if not macros:
        raise FileNotFoundError(f"no SRAM macro in {netlist}")
    files = ["+define+FUNCTIONAL", str(CELL_DIR / "sg13g2_stdcell.v"), str(CELL_DIR / "sg13g2_udp.v")]
    files += sorted({str(SRAM_DIR / SRAM_CORES[macro[:13]]) for macro in macros})
    files += [str(SRAM_DIR / f"{macro}.v") for macro in macros]
    files += [str(netlist)] + [str(ROOT / name) for name in design["bench"]["files"]]
    missing = [path for path in files[1:] if not Path(path).is_file()]
    if missing:
        raise FileNotFoundError(f"missing {', '.join(missing)}")
    path = work / "files.f"
    path.write_text("\n".join(files) + "\n")
    return path, len(macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the file list and the logs")
    parser.add_argument("--seeds", type=int, default=40, help="seeds 1 to N, one start state each")
    parser.add_argument("--parallel", type=int, default=4, help="runs at once")
    parser.add_argument("--plusargs", default="+case=reset_sample", help="the bench run")
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    args = parser.parse_args()

    start = time.monotonic()
    build_command = os.environ.get("NETLIST_RANDOM_START_BUILD_COMMAND", "").strip()
    sim_command = os.environ.get("NETLIST_RANDOM_START_SIM_COMMAND", "").strip()
    if not build_command or not sim_command:
        return verdict(False, "NETLIST_RANDOM_START_BUILD_COMMAND or NETLIST_RANDOM_START_SIM_COMMAND is not set "
                       "(the simulator commands, with {files}, {top}, {seed} and {plusargs})", start)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        return verdict(False, f"no netlist {args.netlist}", start)

    # List the models, the netlist and the bench
    try:
        design = json.loads((ROOT / args.design).read_text())
    except (OSError, ValueError) as error:
        return verdict(False, f"cannot read the design description {args.design}: {error}", start)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        files, macro_count = file_list(netlist, design, work)
    except (FileNotFoundError, KeyError) as error:
        return verdict(False, str(error), start)
    top = design["bench"]["top"]
    plusargs = f"{args.plusargs} +period_ns={design['clocks'][0]['period_ns']}"
    print(f"random start: {args.netlist}, {macro_count} SRAM models, the kit's cell models, the bench of "
          f"{args.design}, {args.plusargs}", flush=True)

    # Build once, so that a netlist that does not compile fails here and not in every seed
    build = build_command.format(files=shlex.quote(str(files)), top=top)
    print(f"random start: {build}", flush=True)
    log = work / "build.log"
    with open(log, "w") as stream:
        status = subprocess.run(build, shell=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            print(f"  {line}")
        return verdict(False, f"build failed (exit {status}), log {log}", start)

    # Run each seed from its own start state
    def one(seed):
        command = sim_command.format(files=shlex.quote(str(files)), top=top, seed=seed, plusargs=plusargs)
        words = shlex.split(command)
        passed, lines = run_bench(words[0], words[1:])
        (work / f"seed_{seed}.log").write_text("\n".join(lines) + "\n")
        return passed, lines

    seeds = range(1, args.seeds + 1)
    print(f"random start: {sim_command.format(files=files, top=top, seed='N', plusargs=plusargs)}, "
          f"seeds 1 to {args.seeds}, {args.parallel} at once", flush=True)
    misses = {}
    with ThreadPoolExecutor(max(1, args.parallel)) as pool:
        runs = {pool.submit(one, seed): seed for seed in seeds}
        for done, future in enumerate(as_completed(runs), 1):
            seed = runs[future]
            passed, lines = future.result()
            if not passed:
                misses[seed] = lines
            first = "" if passed else f": {lines[0] if lines else 'no output'}"
            print(f"random start: seed {seed} {'passed' if passed else 'FAILED'}{first} ({done} of {args.seeds})",
                  flush=True)

    passed_count = args.seeds - len(misses)
    text = f"{passed_count} of {args.seeds} seeds passed {args.plusargs} on {args.netlist}"
    if misses:
        first = min(misses)
        text += (f", failed seeds {', '.join(map(str, sorted(misses)))}, seed {first}: "
                 f"{misses[first][0] if misses[first] else 'no output'}, logs in {work}")
    return verdict(not misses and args.seeds > 0, text, start)


if __name__ == "__main__":
    sys.exit(main())
