#!/usr/bin/env python3
"""Timing margins by path class"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "capture", "shift")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TYPICAL = "typ_1p20V_25C"
GROUP_CLOCKS = ("test_clk0", "test_clk1", "test_clk2", "test_clk3")


def fail(message):
    print(f"margins: FAILED, {message}", file=sys.stderr)
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_table(path):
    """Slack rows, sink clocks and latencies, clock pin slews and port names of one timing table"""
    if not path.is_file():
        fail(f"no timing table {path}")
    slacks = []
    sinks = {}
    slews = {}
    ports = set()
    macros = set()
    known = {"sdc", "call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "nearest", "reference", "width",
             "worst"}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: a slack row of {len(fields)} fields")
            _, bound, check, _, slack, end, start = fields
            slacks.append((bound, check, float(slack), end, start))
        elif kind == "sink":
            sinks[instance(fields[2])] = (fields[1], float(fields[3]))
        elif kind == "register":
            slews[fields[1]] = max(float(fields[6]), float(fields[7]))
        elif kind == "port":
            ports.add(fields[1])
        elif kind == "macro_pin":
            macros.add(instance(fields[1]))
        elif kind not in known:
            fail(f"{path}:{number}: a row of unknown kind {kind}")
    if not slacks or not sinks or not slews:
        fail(f"{path}: no slack, sink or clock pin rows")
    return slacks, sinks, slews, ports, macros


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def classify(bound, check, end, start, table, groups):
    """The class of one endpoint's worst path"""
    _, sinks, _, ports, macros = table
    end_inst = instance(end)
    start_inst = instance(start)
    if check in ("recovery", "removal"):
        return "reset recovery" if bound == "max" else "reset removal"
    if end in ports or start in ports:
        port = port_name(end if end in ports else start)
        if port.startswith("s_axis"):
            return "s_axis input"
        if port.startswith("m_axis"):
            return "m_axis output"
        if port.startswith("scan"):
            return "scan ports"
        return f"port {port}"
    if "scan_lockup" in end_inst or "scan_lockup" in start_inst:
        return "lockup latch"
    if end_inst not in sinks and end_inst not in macros:
        return "clock gating and path delay to a cell pin"
    if start_inst in macros:
        return "SRAM read"
    if end_inst in macros:
        return "SRAM inputs"
    start_clock = sinks.get(start_inst, ("", 0))[0]
    end_clock = sinks[end_inst][0]
    if start_clock != end_clock:
        if start_clock in GROUP_CLOCKS and end_clock in GROUP_CLOCKS:
            return f"between scan groups {start_clock[-1]} to {end_clock[-1]}"
        return "clock crossing"
    if re.match(r"u_lane[01]\.(forward|backward)\.metric", end_inst):
        return "lane metric recursion"
    if start_inst.startswith("u_app.read_data") and end_inst.startswith("u_decoder.g_row"):
        return "read rotator"
    if end_inst.startswith("u_decoder.decoder_write_data"):
        return "write rotator"
    if end_inst.startswith("u_decoder."):
        return "decoder other"
    if end_inst.startswith("u_lane"):
        return "lanes other"
    return "other register to register"


def worst_by_class(table, bound, groups):
    worst = {}
    counts = defaultdict(int)
    slacks = table[0]
    for row_bound, check, slack, end, start in slacks:
        if row_bound != bound:
            continue
        name = classify(row_bound, check, end, start, table, groups)
        counts[name] += 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, end, start)
    return worst, counts


def clock_summary(table, groups):
    """Insertion delay and spread of each clock, and of each scan group in functional mode"""
    _, sinks, _, _, _ = table
    by_clock = defaultdict(list)
    for inst, (clock, latency) in sinks.items():
        by_clock[clock].append(latency)
        if inst in groups and clock == "core_clk":
            by_clock[f"core_clk {groups[inst]}"].append(latency)
    return by_clock


def read_settling(path):
    """Limit, edge rows and verdict of the scan enable settling report"""
    if not path.is_file():
        fail(f"no settling report {path}")
    limit = None
    edges = []
    verdict = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "limit" and len(fields) == 2:
                limit = float(fields[1])
            elif fields[0] == "edge" and len(fields) == 16:
                edges.append((fields[1], fields[2], int(fields[3]), int(fields[4]), fields[5], fields[6],
                              float(fields[7]), float(fields[8]), float(fields[9]), fields[13], float(fields[14])))
            elif fields[0] == "verdict" and len(fields) == 3:
                verdict = fields[1]
        except ValueError:
            fail(f"{path}:{number}: unparsed {fields[0]} row")
    if limit is None or verdict is None or len(edges) != 4:
        fail(f"{path}: no limit or verdict row, or {len(edges)} edge rows instead of 4")
    return limit, edges, verdict


def print_settling(path):
    limit, edges, verdict = read_settling(path)
    print(f"\nSettling of scan_en and test_mode, slow corner, late derate (limit {limit:.1f} ns, {verdict})")
    print(f"{'port':10} {'edge':5} {'pins':>6} {'ends':>6} {'arrival':>8} {'slew':>6} {'settled':>8}  worst pin; "
          "largest slew")
    for port, edge, pins, endpoints, pin, pin_class, arrival, slew, settled, slow_pin, slow in edges:
        print(f"{port:10} {edge:5} {pins:6d} {endpoints:6d} {arrival:8.3f} {slew:6.3f} {settled:8.3f}  "
              f"{pin} ({pin_class}); {slow:.3f} at {slow_pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="the sign-off command's output folder of the design")
    parser.add_argument("--top", type=int, default=1, help="paths shown per class")
    parser.add_argument("--settling", type=Path, help="report of the scan enable settling step")
    args = parser.parse_args()

    timing = args.signoff / "timing"
    tables = {}
    for mode in MODES:
        for corner in (SLOW, FAST, TYPICAL):
            print(f"margins: reading {mode} {corner}", flush=True)
            tables[mode, corner] = read_table(timing / mode / corner / "sta.tsv")

    # Scan group of each register, from its test clock in capture mode
    groups = {inst: clock for inst, (clock, _) in tables["capture", SLOW][1].items() if clock in GROUP_CLOCKS}
    if len(groups) < 8000:
        fail(f"only {len(groups)} registers on the test clocks in capture mode")

    for title, bound, corner in (("Setup", "max", SLOW), ("Hold", "min", FAST), ("Hold", "min", SLOW)):
        print(f"\n{title}, {corner}")
        print(f"{'class':42} {'mode':8} {'slack ns':>9} {'paths':>6}  endpoint <- startpoint")
        for mode in MODES:
            worst, counts = worst_by_class(tables[mode, corner], bound, groups)
            for name in sorted(worst, key=lambda key: worst[key][0]):
                slack, end, start = worst[name]
                print(f"{name:42} {mode:8} {slack:9.3f} {counts[name]:6d}  {end} <- {start}")

    print("\nClock insertion delay at the register clock pins (ns)")
    print(f"{'clock':22} {'mode':8} {'corner':16} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7} {'pins':>6}")
    for mode in MODES:
        for corner in (SLOW, FAST):
            for clock, values in sorted(clock_summary(tables[mode, corner], groups).items()):
                mean = sum(values) / len(values)
                print(f"{clock:22} {mode:8} {corner:16} {min(values):7.3f} {mean:7.3f} {max(values):7.3f} "
                      f"{max(values) - min(values):7.3f} {len(values):6d}")

    print("\nWorst clock pin slew (ns), functional mode")
    for corner in (SLOW, TYPICAL, FAST):
        slews = tables["func", corner][2]
        ranked = sorted(slews.items(), key=lambda item: -item[1])
        macro = max((item for item in ranked if instance(item[0]) in tables["func", corner][4]), key=lambda i: i[1])
        register = next(item for item in ranked if instance(item[0]) not in tables["func", corner][4])
        print(f"{corner:16} worst {ranked[0][1]:.3f} at {ranked[0][0]}; SRAM worst {macro[1]:.3f} at {macro[0]}; "
              f"register worst {register[1]:.3f} at {register[0]}")

    print("\nElectrical limits, functional mode")
    for corner in (SLOW, FAST):
        for report in ("max_slew", "max_capacitance", "max_fanout"):
            path = timing / "func" / corner / f"{report}.rpt"
            if not path.is_file():
                fail(f"no report {path}")
            rows = [line for line in path.read_text().splitlines() if line.rstrip().endswith(("(MET)", "(VIOLATED)"))]
            if not rows:
                fail(f"{path}: no worst pin")
            print(f"{corner:16} {report:16} {' '.join(rows[0].split())}")

    if args.settling:
        print_settling(args.settling)


if __name__ == "__main__":
    main()
