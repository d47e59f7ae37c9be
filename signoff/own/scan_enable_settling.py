#!/usr/bin/env python3
"""Settling of scan_en and test_mode at every pin they reach"""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE_SCRIPT = ROOT / "flow" / "scan_enable_settling.tcl"

PORTS = ("scan_en", "test_mode")
EDGES = ("rise", "fall")

# The specification's wait after a change of scan_en or test_mode
LIMIT_NS = 20.0

REQUIRED_DERATES = ("-late", "-cell_delay"), ("-late", "-net_delay")


class TableError(Exception):
    pass


def verdict(passed, text):
    print(f"own scan_enable_settling: {'PASS' if passed else 'FAIL'}, {text}", flush=True)
    return 0 if passed else 1


def read_table(path):
    """Header, pin rows by port and edge, cone rows and unannotated drivers of the layout tool's table"""
    if not path.is_file():
        raise TableError(f"no table {path}")
    header = defaultdict(list)
    pins = defaultdict(list)
    cones = {}
    unannotated = defaultdict(list)
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        where = f"{path}:{number}"
        if ended:
            raise TableError(f"{where}: a line after the end line")
        if kind in ("layout", "parasitics", "liberty", "constraint") and len(fields) == 2:
            header[kind].append(fields[1])
        elif kind == "pin" and len(fields) == 11:
            _, port, edge, name, master, lib_pin, pin_class, endpoint, transition, arrival, slew = fields
            if port not in PORTS or edge not in EDGES or transition not in EDGES or endpoint not in ("0", "1"):
                raise TableError(f"{where}: unparsed pin row: {line}")
            try:
                arrival, slew = float(arrival), float(slew)
            except ValueError:
                raise TableError(f"{where}: unparsed arrival or slew: {line}") from None
            pins[port, edge].append((name, master, pin_class, endpoint == "1", transition, arrival, slew))
        elif kind == "cone" and len(fields) == 7:
            try:
                cones[fields[1]] = tuple(int(value) for value in fields[2:6]) + (fields[6],)
            except ValueError:
                raise TableError(f"{where}: unparsed cone row: {line}") from None
        elif kind == "unannotated" and len(fields) == 3:
            unannotated[fields[1]].append(fields[2])
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise TableError(f"{where}: unparsed line: {line}")
    if not ended:
        raise TableError(f"{path} has no end line, so the layout tool stopped while writing it")
    for kind in ("layout", "parasitics", "liberty", "constraint"):
        if not header[kind]:
            raise TableError(f"{path} has no {kind} line")
    return header, pins, cones, unannotated


def settle(row):
    """Late arrival plus the slew at the pin"""
    return row[5] + row[6]


def summarize(rows):
    """Pins, endpoints, worst settling row and latest arrival row, and the same for each class"""
    worst = {}
    for row in rows:
        name = row[0]
        if name not in worst or settle(row) > settle(worst[name]):
            worst[name] = row
    by_class = defaultdict(list)
    for row in worst.values():
        by_class[row[2]].append(row)
    latest = max(worst.values(), key=lambda row: row[5], default=None)
    return worst, by_class, latest


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judge(table_path, report_path, limit):
    """Judge a table and write the report; returns the exit status"""
    try:
        header, pins, cones, unannotated = read_table(table_path)
    except TableError as error:
        report_path.write_text(f"verdict\tFAIL\t{error}\n")
        return verdict(False, str(error))
    faults = []

    # Require the sign-off derates and the port drive
    constraints = header["constraint"]
    derates = {}
    for wanted in REQUIRED_DERATES:
        line = next((line for line in constraints if line.startswith("set_timing_derate")
                     and all(word in line.split() for word in wanted)), None)
        if line is None:
            faults.append(f"no constraint line set_timing_derate {' '.join(wanted)}")
        else:
            derates[wanted[1]] = line.split()[line.split().index("-late") + 1]
    driver = next((line for line in constraints if line.startswith("set_driving_cell")), None)
    if driver is None:
        faults.append("no set_driving_cell line in the constraints applied")

    lines = [f"limit\t{limit:.3f}",
             "settle\tlate arrival at the pin's 50% point plus its 20-80% slew",
             *(f"{kind}\t{value}" for kind in ("layout", "parasitics") for value in header[kind]),
             *(f"liberty\t{value}" for value in header["liberty"]),
             *(f"constraint\t{value}" for value in constraints)]
    for kind in ("layout", "parasitics"):
        path = Path(header[kind][0])
        lines.append(f"sha256\t{kind}\t{sha256(path) if path.is_file() else 'missing'}")

    for port in PORTS:
        if port not in cones:
            faults.append(f"no cone row for {port}")
        else:
            netlist, timed, untimed, beyond, examples = cones[port]
            lines.append(f"cone\t{port}\t{netlist}\t{timed}\t{untimed}\t{beyond}")
            if untimed:
                faults.append(f"{untimed} pins of the {port} cone without an arrival, such as {examples}")
        if unannotated[port]:
            faults.append(f"{len(unannotated[port])} drivers in the {port} cone without parasitics, "
                          f"such as {unannotated[port][0]}")
        for edge in EDGES:
            rows = pins.get((port, edge), [])
            if not rows:
                faults.append(f"{port} {edge}: no pin reached")
                continue
            worst, by_class, latest = summarize(rows)
            top = max(worst.values(), key=settle)
            endpoints = sum(row[3] for row in worst.values())
            over = [row for row in worst.values() if settle(row) > limit]
            slowest = max(rows, key=lambda row: row[6])
            lines.append("\t".join(["edge", port, edge, str(len(worst)), str(endpoints), top[0], top[2],
                                    f"{top[5]:.4f}", f"{top[6]:.4f}", f"{settle(top):.4f}", latest[0],
                                    f"{latest[5]:.4f}", f"{latest[6]:.4f}", slowest[0], f"{slowest[6]:.4f}",
                                    str(len(over))]))
            for name, members in sorted(by_class.items()):
                worst_member = max(members, key=settle)
                lines.append("\t".join(["class", port, edge, name, str(len(members)), worst_member[0],
                                        f"{worst_member[5]:.4f}", f"{worst_member[6]:.4f}",
                                        f"{settle(worst_member):.4f}"]))
            print(f"settling: {port} {edge}: {len(worst)} pins, {endpoints} endpoints, settled at "
                  f"{settle(top):.3f} ns ({top[5]:.3f} ns arrival, {top[6]:.3f} ns slew) at {top[0]} ({top[2]})",
                  flush=True)
            if over:
                over.sort(key=settle, reverse=True)
                faults.append(f"{port} {edge}: {len(over)} pins settle after {limit:g} ns, the latest "
                              f"{over[0][0]} at {settle(over[0]):.3f} ns")

    summary = []
    for port in PORTS:
        rows = [row for edge in EDGES for row in pins.get((port, edge), [])]
        if rows:
            top = max(rows, key=settle)
            summary.append(f"{port} {settle(top):.3f} ns at {top[0]}")
    text = "; ".join(faults) if faults else \
        f"{'; '.join(summary)}, limit {limit:g} ns, late derate {derates.get('-cell_delay', '?')}"
    lines.append(f"verdict\t{'FAIL' if faults else 'PASS'}\t{text}")
    report_path.write_text("\n".join(lines) + "\n")
    print(f"settling: report {report_path}", flush=True)
    return verdict(not faults, text)


def run_table(args, table_path):
    """Write the table with the layout tool; returns an error text or None"""
    if not args.exe:
        return "no layout program given (--exe)"
    for path in (args.def_path, args.spef):
        if not Path(path).is_file():
            return f"no file {path}"
    environment = {"SETTLING_DEF": str(Path(args.def_path).resolve()), "SETTLING_SPEF": str(Path(args.spef).resolve()),
                   "SETTLING_TABLE": str(table_path)}
    if args.liberty_copies:
        environment["SETTLING_LIBERTY_COPIES"] = str(Path(args.liberty_copies).resolve())
    if args.constraints:
        environment["SETTLING_CONSTRAINTS"] = str(Path(args.constraints).resolve())
    if args.ports:
        environment["SETTLING_PORTS"] = " ".join(args.ports)
    command = [*shlex.split(args.exe), "-exit", str(TABLE_SCRIPT)]
    log = table_path.with_suffix(".log")
    print(f"settling: {shlex.join(command)} on {args.def_path}, log {log}", flush=True)
    table_path.unlink(missing_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=stream,
                                stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("settling:", "SETTLING FAIL")):
            print(line, flush=True)
    if result.returncode != 0:
        return next((line for line in lines if line.startswith(("SETTLING FAIL", "Error"))), f"exit {result.returncode}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exe", default="", help="layout program that runs OpenROAD scripts")
    parser.add_argument("--def", dest="def_path", default="build/organza_icr/layout/final.def")
    parser.add_argument("--spef", default="build/signoff/organza_icr/parasitics/slow_1p08V_125C.spef",
                        help="the sign-off run's slow-corner parasitics")
    parser.add_argument("--liberty-copies", help="the sign-off run's folder of corrected Liberty copies")
    parser.add_argument("--constraints", help="constraints of every mode with the derates and port drive")
    parser.add_argument("--ports", nargs="*", help="ports to launch (default scan_en test_mode)")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="settling limit in ns")
    parser.add_argument("--out", required=True, help="report; the table goes beside it")
    parser.add_argument("--reuse-table", action="store_true", help="judge the table beside the report as it is")
    args = parser.parse_args()

    start = time.monotonic()
    report = Path(args.out).resolve()
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    table = report.with_suffix(".tsv")
    if not args.reuse_table:
        error = run_table(args, table)
        if error:
            return verdict(False, f"{error}, {time.monotonic() - start:.0f} s")
    status = judge(table, report, args.limit)
    print(f"settling: {time.monotonic() - start:.0f} s", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
