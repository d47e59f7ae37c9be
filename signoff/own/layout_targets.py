#!/usr/bin/env python3
"""Layout targets that the sign-off command does not judge"""

import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DUMP_SCRIPT = Path(__file__).resolve().parent / "layout_dump.tcl"

# Targets of the specification and the project
START_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.005
HOLD_AREA_LIMIT = 0.10
SRAM_LEAD_NS = (0.5, 0.8)
GROUPS = ("group0", "group1", "group2", "group3")
SPARE_CELLS = "spare_*"

# Balance of the group trees: 2% of the 6.25 ns core period
GROUP_SPREAD_NS = 0.125

# Cells that hold repair inserts, by the repair's instance names
HOLD_PATTERN = r"^hold\d+$"

# Masters that are no logic: fill, decap and taps
NON_LOGIC_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
NON_LOGIC_MASTERS = re.compile(r"_(fill|decap)_")


class DumpError(Exception):
    pass


class Dump:
    def __init__(self, path):
        self.path = Path(path)
        self.core = None
        self.die = None
        self.parasitics = None
        self.instances = []
        self.registers = []
        self.macro_clocks = []
        self.neighbours = {}
        if not self.path.is_file():
            raise DumpError(f"no dump {self.path}")
        ended = False
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind in ("core", "die") and len(fields) == 5:
                    setattr(self, kind, tuple(float(value) for value in fields[1:]))
                elif kind == "def" and len(fields) == 2:
                    self.source = fields[1]
                elif kind == "parasitics" and len(fields) in (2, 3):
                    self.parasitics = " ".join(fields[1:])
                elif kind == "instance" and len(fields) == 6:
                    self.instances.append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
                elif kind in ("register", "macro_clock") and len(fields) == 6:
                    entry = (fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5]))
                    (self.registers if kind == "register" else self.macro_clocks).append(entry)
                elif kind == "neighbour" and len(fields) == 4:
                    self.neighbours.setdefault(fields[1], []).append((fields[2], fields[3]))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError("unknown line")
            except ValueError:
                raise DumpError(f"{self.path}:{number}: cannot read '{line[:80]}'") from None
        if not ended:
            raise DumpError(f"{self.path} has no end line, so the dump stopped early")
        if self.core is None or not self.instances:
            raise DumpError(f"{self.path} holds no core or no instances")

    def core_area(self):
        x0, y0, x1, y1 = self.core
        return (x1 - x0) * (y1 - y0)

    def areas(self):
        """Standard-cell area without fill, decap and taps, and macro area"""
        cells = macros = 0.0
        for _, master, kind, _, area in self.instances:
            if kind == "BLOCK":
                macros += area
            elif kind not in NON_LOGIC_TYPES and not NON_LOGIC_MASTERS.search(master + "_"):
                cells += area
        return cells, macros

    def need_clocks(self):
        if self.parasitics is None or not self.registers:
            raise DumpError(f"{self.path} has no clock arrivals; dump the layout with --sdc")


def mid(early, late):
    """Midway between early and late arrival, which takes out the symmetric derates"""
    return (early + late) / 2


def tree_faults(dump):
    """Why the group clocks have no tree, or an empty list"""
    faults = []
    grouped = [entry for entry in dump.registers if entry[1] in GROUPS]
    if not grouped:
        return ["no register is clocked from a group multiplexer"]
    direct = [entry for entry in grouped if entry[2] == 0]
    if direct:
        faults.append(f"{len(direct)} of {len(grouped)} registers of the four groups hang directly on a group "
                      f"multiplexer output, such as {direct[0][0]}, so no clock tree is built")
    lost = [entry for entry in dump.registers if entry[1] not in GROUPS + ("sample",)]
    if lost:
        faults.append(f"{len(lost)} register clocks not traced to a clock multiplexer, such as "
                      f"{lost[0][0]} ({lost[0][1]})")
    unknown = [entry for entry in dump.registers if not all(map(math.isfinite, entry[3:]))]
    if unknown:
        faults.append(f"{len(unknown)} register clock pins without a rising arrival, such as {unknown[0][0]}")
    return faults


def verdict(name, passed, text):
    print(f"own {name}: {'PASS' if passed else 'FAIL'}, {text}", flush=True)
    return 0 if passed else 1


def check_utilization(args):
    floorplan = Dump(args.floorplan)
    cells, macros = floorplan.areas()
    utilization = (cells + macros) / floorplan.core_area()
    print(f"utilization: floorplan {args.floorplan}: {cells:.0f} um2 of cells and {macros:.0f} um2 of macros "
          f"in a core of {floorplan.core_area():.0f} um2", flush=True)
    passed = abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE
    text = (f"starting utilization {100 * utilization:.2f}%, target {100 * START_UTILIZATION:.0f}% within "
            f"{100 * UTILIZATION_TOLERANCE:.1f} points")
    if args.final:
        final = Dump(args.final)
        same = all(abs(a - b) < 0.01 for a, b in zip(final.core, floorplan.core))
        final_cells, final_macros = final.areas()
        spares = [area for name, _, kind, _, area in final.instances
                  if kind != "BLOCK" and fnmatch.fnmatchcase(name, SPARE_CELLS)]
        spare_area = sum(spares)
        final_utilization = (final_cells + final_macros) / final.core_area()
        print(f"utilization: final layout {args.final}: {100 * final_utilization:.2f}% without fill, decap and taps, "
              f"{100 * (final_utilization - spare_area / final.core_area()):.2f}% without the spare cells", flush=True)

        # Hold the start with the spare cells added to the same bar
        with_spares = (cells + spare_area + macros) / floorplan.core_area()
        print(f"utilization: {len(spares)} spare cells of {spare_area:.1f} um2 ({SPARE_CELLS}), "
              f"{100 * spare_area / cells:.2f}% of the synthesized cell area; starting utilization "
              f"{100 * utilization:.2f}% without them, {100 * with_spares:.2f}% with them", flush=True)
        text += f", {100 * with_spares:.2f}% with {spare_area:.0f} um2 of spare cells"
        if not spares:
            passed = False
            text += f"; no spare cells ({SPARE_CELLS}) in the final layout"
        elif abs(with_spares - START_UTILIZATION) > UTILIZATION_TOLERANCE:
            passed = False
            text += " is outside the target"
        if not same:
            passed = False
            text += f"; the final core {final.core} is not the floorplan's {floorplan.core}"
        else:
            text += "; the final layout keeps the floorplan's core"
    return verdict("utilization", passed, text)


def group_means(dump):
    groups = {}
    for name, root, _, early, late in dump.registers:
        if root in GROUPS:
            groups.setdefault(root, []).append(mid(early, late))
    return groups


def check_group_skew(args):
    dump = Dump(args.dump)
    dump.need_clocks()
    groups = group_means(dump)
    print(f"group skew: {args.dump}, parasitics from {dump.parasitics}", flush=True)
    print("  group    registers  mean ns  least ns  most ns  skew ns", flush=True)
    for group in GROUPS:
        values = groups.get(group, [])
        if values:
            print(f"  {group:<8} {len(values):>9}  {sum(values) / len(values):7.3f}  {min(values):8.3f}  "
                  f"{max(values):7.3f}  {max(values) - min(values):7.3f}", flush=True)
    faults = tree_faults(dump)
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        faults.append(f"no registers in {', '.join(missing)}")
    if faults:
        return verdict("group_skew", False, "; ".join(faults))
    means = {group: sum(values) / len(values) for group, values in groups.items()}
    spread = max(means.values()) - min(means.values())
    return verdict("group_skew", spread <= GROUP_SPREAD_NS,
                   f"spread of the groups' mean arrivals {1000 * spread:.0f} ps, limit "
                   f"{1000 * GROUP_SPREAD_NS:.0f} ps")


def check_hold_area(args):
    dump = Dump(args.dump)
    pattern = re.compile(args.pattern)
    cells, _ = dump.areas()
    hold = [(name, master, area) for name, master, kind, _, area in dump.instances
            if pattern.search(name) and kind != "BLOCK"]
    hold_area = sum(area for _, _, area in hold)
    share = hold_area / cells if cells else float("nan")
    masters = {}
    for _, master, _ in hold:
        masters[master] = masters.get(master, 0) + 1
    print(f"hold area: {args.dump}: {len(hold)} cells named like {args.pattern}, {hold_area:.0f} um2 of "
          f"{cells:.0f} um2 of standard cells", flush=True)
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {master:<24} {count}", flush=True)
    text = f"hold cells {100 * share:.2f}% of the cell area, limit under {100 * HOLD_AREA_LIMIT:.0f}%"
    try:
        dump.need_clocks()
        faults = tree_faults(dump)
    except DumpError as error:
        faults = [str(error)]
    if faults:
        return verdict("hold_area", False, f"{text}; hold repair follows the clock tree, and " + "; ".join(faults))
    return verdict("hold_area", share < HOLD_AREA_LIMIT, text)


def check_sram_clock(args):
    dump = Dump(args.dump)
    dump.need_clocks()
    arrivals = {name: mid(early, late) for name, _, _, early, late in dump.registers}
    print(f"SRAM clock: {args.dump}, parasitics from {dump.parasitics}", flush=True)
    print(f"  {'clock pin':<56} group   pin ns  registers  mean ns  lead ns", flush=True)
    faults = tree_faults(dump)
    low, high = SRAM_LEAD_NS
    misses = []
    leads = []
    if not dump.macro_clocks:
        faults.append("no SRAM clock pin in the dump")
    for pin, root, _, early, late in dump.macro_clocks:
        macro = pin.rsplit("/", 1)[0]
        around = [arrivals[name] for name, _ in dump.neighbours.get(macro, []) if name in arrivals]
        if not around:
            faults.append(f"no registers around {macro}")
            continue
        arrival = mid(early, late)
        mean = sum(around) / len(around)
        lead = mean - arrival
        leads.append(lead)
        print(f"  {pin:<56} {root:<6} {arrival:7.3f}  {len(around):9}  {mean:7.3f}  {lead:7.3f}", flush=True)
        if not low <= lead <= high:
            misses.append(f"{pin} {lead:.3f} ns")
    if faults:
        return verdict("sram_clock", False, "; ".join(faults))
    text = (f"SRAM clock pins lead the registers around them by {min(leads):.3f} to {max(leads):.3f} ns, "
            f"target {low} to {high} ns")
    if misses:
        text += f"; {len(misses)} outside: {', '.join(misses[:4])}"
    return verdict("sram_clock", not misses, text)


def run_dump(args):
    """Dump a layout's instances and, with constraints, its clock arrivals"""
    start = time.monotonic()
    out = Path(args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    if not args.exe:
        return verdict("dump", False, "no layout program given (--exe)")
    environment = dict(os.environ, DUMP_DEF=str(Path(args.def_path).resolve()), DUMP_OUT=str(out))
    for key, value in (("DUMP_SDC", args.sdc), ("DUMP_SPEF", args.spef)):
        if value:
            environment[key] = str(Path(value).resolve())
        else:
            environment.pop(key, None)
    command = [*shlex.split(args.exe), "-exit", str(DUMP_SCRIPT)]
    log = out.with_suffix(".log")
    print(f"dump: {' '.join(command)} on {args.def_path}, log {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("dump:", "DUMP FAIL")):
            print(line, flush=True)
    seconds = time.monotonic() - start
    if result.returncode != 0 or not out.is_file():
        failure = next((line for line in lines if line.startswith(("DUMP FAIL", "Error"))), f"exit {result.returncode}")
        return verdict("dump", False, f"{failure}, {seconds:.0f} s")
    try:
        Dump(out)
    except DumpError as error:
        return verdict("dump", False, str(error))
    return verdict("dump", True, f"{out}, {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    dump = commands.add_parser("dump", help="write a layout's figures with the layout program")
    dump.add_argument("--exe", default=os.environ.get("LAYOUT_EXE", ""),
                      help="layout program that runs OpenROAD scripts (default $LAYOUT_EXE)")
    dump.add_argument("--def", dest="def_path", required=True)
    dump.add_argument("--out", required=True)
    dump.add_argument("--sdc", help="functional constraints, for the clock arrivals")
    dump.add_argument("--spef", help="parasitics at the slow corner; estimated from placement if left out")
    dump.set_defaults(function=run_dump)

    utilization = commands.add_parser("utilization", help="starting utilization at the floorplan")
    utilization.add_argument("--floorplan", required=True, help="dump of the floorplan")
    utilization.add_argument("--final", help="dump of the final layout, which must keep the floorplan's core")
    utilization.set_defaults(function=check_utilization)

    skew = commands.add_parser("group-skew", help="balance of the four group clock trees")
    skew.add_argument("dump")
    skew.set_defaults(function=check_group_skew)

    hold = commands.add_parser("hold-area", help="area of the hold repair's cells")
    hold.add_argument("dump")
    hold.add_argument("--pattern", default=HOLD_PATTERN, help="instance names of hold cells (regular expression)")
    hold.set_defaults(function=check_hold_area)

    sram = commands.add_parser("sram-clock", help="SRAM clock arrival against the registers around each macro")
    sram.add_argument("dump")
    sram.set_defaults(function=check_sram_clock)

    args = parser.parse_args()
    name = args.command.replace("-", "_")
    try:
        return args.function(args)
    except DumpError as error:
        return verdict(name, False, str(error))


if __name__ == "__main__":
    sys.exit(main())
