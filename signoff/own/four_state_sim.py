#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or a netlist"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "four_state_tb.sv"
TOP = "four_state_tb"
PASS_LINE = "FOUR STATE PASS"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

# Flop outputs get this delay (ns), so that a flop behind more zero-delay
# clock buffers than its neighbour does not take the neighbour's new value
CLOCK_TO_Q_NS = 0.1


class SetupError(Exception):
    pass


def delayed_cell_models(path):
    """Run-time copy of the kit's cell models with a delay on every flop and latch output"""
    text = (CELL_DIR / "sg13g2_stdcell.v").read_text()
    parts = re.split(r"(?=^module\s)", text, flags=re.M)
    delayed = 0
    for index, part in enumerate(parts):
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", part):
            parts[index], count = re.subn(r"\bbuf\s*\((Q|Q_N)\s*,", rf"buf #({CLOCK_TO_Q_NS}) (\1,", part)
            delayed += count > 0
    if not delayed:
        raise SetupError(f"no flop model found in {CELL_DIR / 'sg13g2_stdcell.v'}")
    Path(path).write_text("".join(parts))
    return delayed


def design_files(replacements, description="design.json"):
    """The RTL of a design description, with any file swapped for a copy"""
    design = json.loads((ROOT / description).read_text())
    files = [str(ROOT / name) for name in design["files"]]
    for original, copy in replacements.items():
        target = str((ROOT / original).resolve())
        if target not in files:
            raise SetupError(f"{original} is not an RTL file of {description}")
        files[files.index(target)] = str(Path(copy).resolve())
    return files, design["macros"]


def netlist_macros(text):
    return sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, flags=re.M)))


def simulation_files(work, sources, macros, bench):
    """Write files.f for the kit's cell and SRAM models, the sources and a bench"""
    files = ["+define+FUNCTIONAL", str(work / "cells.v"), str(CELL_DIR / "sg13g2_udp.v")]
    files += sorted({str(SRAM_DIR / SRAM_CORES[macro[:13]]) for macro in macros})
    files += [str(SRAM_DIR / f"{macro}.v") for macro in macros]
    files += sources + [str(bench)]
    missing = [path for path in files if not path.startswith("+") and not Path(path).is_file()]
    if missing:
        raise SetupError(f"missing {', '.join(missing)}")
    (work / "files.f").write_text("\n".join(files) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for run-time files")
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of the design description if left out")
    parser.add_argument("--design", default="design.json", help="design description that names the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("plusargs", nargs="*", help="plusargs of the testbench, such as +skip_reset=core")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("FOUR_STATE_SIM_COMMAND", "").strip()
    if not command:
        print("four-state: FAIL, FOUR_STATE_SIM_COMMAND is not set (the simulator command, "
              "with {files}, {top}, {seed} and {plusargs})")
        return 1

    try:
        models = delayed_cell_models(work / "cells.v")
        if args.netlist:
            if args.replace:
                raise SetupError("--replace applies to the RTL, not to a netlist")
            netlist = Path(args.netlist).resolve()
            if not netlist.is_file():
                raise SetupError(f"no netlist {netlist}")
            sources = [str(netlist)]
            macros = netlist_macros(netlist.read_text())
            subject = f"netlist {args.netlist}"
        else:
            replacements = dict(item.split("=", 1) for item in args.replace)
            sources, macros = design_files(replacements, args.design)
            subject = f"RTL of {args.design}" + "".join(f", {copy} for {original}" for original, copy in replacements.items())
        if not macros:
            raise SetupError(f"no SRAM macro in the {subject}")
        simulation_files(work, sources, macros, BENCH)
    except (SetupError, OSError, KeyError, ValueError) as error:
        print(f"four-state: FAIL, {error}")
        return 1

    print(f"four-state: {subject}, {len(macros)} SRAM models, cell models with a {CLOCK_TO_Q_NS} ns "
          f"delay on {models} flop and latch outputs", flush=True)
    plusargs = " ".join(shlex.quote(word) for word in args.plusargs)
    run = command.format(files=shlex.quote(str(work / "files.f")), top=TOP, seed=args.seed,
                         plusargs=f"+seed={args.seed} {plusargs}".strip())
    print(f"four-state: {run}", flush=True)

    log_path = work / "simulation.log"
    passed = False
    failure = ""
    with open(log_path, "w") as log:
        process = subprocess.Popen(run, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("four-state:", "FOUR STATE", "ERROR")):
                print(line.rstrip(), flush=True)
            if line.strip() == PASS_LINE:
                passed = True
            if ("FOUR STATE FAIL" in line or line.startswith("ERROR")) and not failure:
                failure = line.strip()
        status = process.wait()

    seconds = time.monotonic() - start
    if status != 0 or not passed or failure:
        print(f"four-state: FAIL ({failure or f'exit {status}, no pass line'}), {seconds:.0f} s, log {log_path}")
        return 1
    print(f"four-state: PASS, {seconds:.0f} s, log {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
