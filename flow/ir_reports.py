#!/usr/bin/env python3
"""Static IR drop report of one workload"""

import argparse
import csv
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Specification, Power grid: 2% per rail at 1.25 times the measured power
LIMIT_PCT = 2.0
POWER_SCALE = 1.25

# Cells without function, which no instance report should name
NO_FUNCTION = ("FILLER_", "ANTENNA_")

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 10.0


# Bench FIGUREs that bound the power window, busy_from_ns and busy_to_ns unless named
WINDOW = ["busy_from_ns", "busy_to_ns"]

def fail(message):
    print(f"ir reports: FAILED, {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"ir reports: {message}", flush=True)


def need(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path


# Sign-off report

def read_report(source):
    path = need(source / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    verdict = report.get("verdict")
    if verdict is None:
        fail(f"{path} has no verdict")
    if verdict not in ("PASS", "PARTIAL", "OPEN"):
        fail(f"{path} has the verdict {verdict}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name in report.get("not_run", []) or name not in checks:
            fail(f"{path}: the {name} check did not run")
        if checks[name].get("status") != "pass":
            fail(f"{path}: the {name} check is {checks[name].get('status')}")
    figures = report.get("figures", {})
    for name in ("power_mw", "workload_ns", "ir_drop_pct"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return report


def power_run(report, path):
    """(power mW, run name, mode, corner) from the power check's total"""
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            found = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
            if not found:
                fail(f"{path}: unread power total '{item.get('text')}'")
            return float(found[1]), found[2], found[3], found[4]
    fail(f"{path}: the power check has no total")


def drop_items(report, path):
    """{net: (percent, mV, sign-off bar, place)} from the ir check"""
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)", item.get("text", ""))
        if not found or item.get("status") != "pass":
            fail(f"{path}: unread or failed item {name}: '{item.get('text')}'")
        drops[name[5:]] = (float(found[1]), float(found[3]), float(found[2]), found[4])
    if not drops:
        fail(f"{path}: the ir check has no drop items")
    return drops


# Bench run

def read_command(source):
    path = need(source / "activity" / "run.log.cmd")
    plusargs, flags = {}, []
    for token in path.read_text().split():
        if not token.startswith("+") or token.startswith("+verilator+"):
            continue
        if "=" in token:
            key, value = token[1:].split("=", 1)
            plusargs[key] = value
        else:
            flags.append(token[1:])
    for name in ("so_from_ns", "so_to_ns", "period_ns"):
        if name not in plusargs:
            fail(f"{path} has no +{name}")
    return plusargs, flags


def read_bench(source):
    path = need(source / "activity" / "run.log")
    bench = {"figures": {}, "inputs": [], "status": [], "case": None, "shift": None, "shift_done": None}
    passed = False
    for line in path.read_text().splitlines():
        if found := re.fullmatch(r"FIGURE (\w+) (-?\d+)", line):
            bench["figures"][found[1]] = int(found[2])
        elif found := re.match(r"case (\w+): (\d+) input entries", line):
            bench["case"] = found[1]
        elif found := re.match(r"shifting (\d+) cycles from ([\d.]+) ns", line):
            bench["shift"] = (int(found[1]), float(found[2]))
        elif found := re.match(r"shifting done at ([\d.]+) ns", line):
            bench["shift_done"] = float(found[1])
        elif found := re.match(r"input packet \d+ taken at ([\d.]+) ns: (\d+) beats, (\w+)", line):
            bench["inputs"].append((float(found[1]), int(found[2]), found[3]))
        elif found := re.match(r"status packet at ([\d.]+) ns: frame (\d+), (\d+) passes, (\d+) unsatisfied, "
                               r"(\d+) dropped, (\d+) cycles", line):
            bench["status"].append((float(found[1]), int(found[2]), int(found[3]), int(found[6])))
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"{path} does not end in BENCH PASS")
    if bench["case"] is None:
        fail(f"{path} names no case")
    for name in WINDOW:
        if name not in bench["figures"]:
            fail(f"{path} has no FIGURE {name}")
    return bench


def read_case(cases, name):
    """Configuration packets and sample statistics of a case's input file"""
    path = need(cases / name / "input.hex")
    words = [int(line, 16) for line in path.read_text().split()]
    if not words or words[0] != len(words) - 1:
        fail(f"{path}: the count {words[0] if words else None} does not match {len(words) - 1} entries")
    configs, packet, samples = [], [], []
    for word in words[1:]:
        if word >> 20:
            continue
        user, last, data = word >> 17 & 1, word >> 16 & 1, word & 0xFFFF
        if user:
            packet.append(data)
            if last:
                configs.append(packet)
                packet = []
        else:
            samples += [data & 0xFF, data >> 8]
    signed = [value - 256 if value > 127 else value for value in samples]
    if not signed:
        fail(f"{path} has no samples")
    return {
        "configs": [(beats[0] & 7, bool(beats[0] >> 3 & 1)) for beats in configs if len(beats) == 3],
        "beats": len(signed) // 2,
        "peak": max(abs(value) for value in signed),
        "rms": math.sqrt(sum(value * value for value in signed) / len(signed)),
        "clipped": sum(value in (-128, 127) for value in signed),
    }


# Voltages

def read_die(path):
    """Die width and height in um from a DEF's header"""
    units = None
    with need(path).open() as handle:
        for line in handle:
            if found := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line):
                units = int(found[1])
            elif found := re.match(r"\s*DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line):
                if not units:
                    fail(f"{path}: DIEAREA before UNITS")
                return int(found[1]) / units, int(found[2]) / units
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    fail(f"{path} has no DIEAREA from the origin")


def supply_volts(source, net):
    path = need(source / "ir" / f"{net}.log")
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", path.read_text(), re.MULTILINE)
    if not found:
        fail(f"{path} has no supply voltage")
    return float(found[1])


def read_voltages(path):
    rows = []
    with need(path).open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            fail(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(VOLTAGE_HEADER):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                fail(f"{path}:{number}: unread numbers")
    if not rows:
        fail(f"{path} has no nodes")
    return rows


def worst_node(rows, level):
    """Worst node and the nearest instance with a function, as (drop V, x, y, name, its drop V)"""
    drops = [(abs(level - volts), x, y, name) for name, x, y, volts in rows]
    worst = max(item[0] for item in drops)

    # Take a node of a cell with a function where several share the worst voltage
    tied = [item for item in drops if item[0] == worst]
    drop, x, y, _ = next((item for item in tied if not item[3].startswith(NO_FUNCTION)), tied[0])
    nearest = min((item for item in drops if not item[3].startswith(NO_FUNCTION)),
                  key=lambda item: (item[1] - x) ** 2 + (item[2] - y) ** 2, default=None)
    if nearest is None:
        fail("no instance with a function in the voltage file")
    return drop, x, y, nearest[3], nearest[0]


def draw_map(rows, level, net, title, die, taps, worst, path, note):
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        import numpy as np
    except ImportError as error:
        fail(f"no drop map without matplotlib and numpy ({error})")

    width, height = die
    columns, lines = int(math.ceil(width / BIN_UM)), int(math.ceil(height / BIN_UM))
    grid = np.full((lines, columns), np.nan)
    for _, x, y, volts in rows:
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        line = min(lines - 1, max(0, int(y / BIN_UM)))
        drop = abs(level - volts) * 1000.0
        if not drop <= grid[line, column]:
            grid[line, column] = drop

    figure, axes = plt.subplots(figsize=(7.2, 4.6), dpi=100)
    axes.set_facecolor("#d8d8d8")
    image = axes.imshow(grid, origin="lower", extent=(0, columns * BIN_UM, 0, lines * BIN_UM), cmap="inferno",
                        interpolation="nearest", vmin=0.0)
    axes.add_patch(plt.Rectangle((0, 0), width, height, fill=False, edgecolor="black", linewidth=0.8))
    if taps:
        axes.scatter([x for x, _ in taps], [y for _, y in taps], marker="s", s=28, facecolor="#40c0ff",
                     edgecolor="black", linewidth=0.5, label=f"{net} taps", zorder=3)
    axes.scatter([worst[0]], [worst[1]], marker="x", s=60, color="#00ff80", linewidth=1.8,
                 label=f"worst {worst[2]:.2f} mV", zorder=4)
    axes.set_xlim(-20, width + 20)
    axes.set_ylim(-20, height + 20)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10)
    axes.legend(loc="upper right", fontsize=8, framealpha=0.85)
    bar = figure.colorbar(image, ax=axes, shrink=0.75)
    bar.set_label(f"{net} static drop (mV), worst per {BIN_UM:g} um square")
    figure.tight_layout()
    figure.savefig(path, metadata={"Software": None})
    plt.close(figure)
    subprocess.run([sys.executable, str(HERE / "png_note.py"), str(path), note], check=True, capture_output=True)


# Report text

def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def run_name(plusargs, flags):
    """Run name as the sign-off command gives it, from the bench plusargs"""
    skip = {"period_ns", "so_counts", "so_from_ns", "so_to_ns"}
    return ",".join([f"{key}={value}" for key, value in plusargs.items() if key not in skip] + flags)


def workload_rows(bench, case, start, end, period):
    rows = [("Case printed by the bench", bench["case"])]
    # The FIGUREs are whole nanoseconds, cut down, so an event of the last
    # nanosecond still counts as inside
    inside = [item for item in bench["status"] if start < item[0] < end + 1]
    taken = [item for item in bench["inputs"] if start < item[0] < end + 1]
    if bench["shift"]:
        cycles, shift_from = bench["shift"]
        rows.append(("Shift", f"{cycles:,} test clock cycles, {shift_from:,.1f} to {bench['shift_done']:,.1f} ns"))
        rows.append(("Packets in the window", f"{len(taken)} input, {len(inside)} status"))
    if bench["shift"]:
        rows.append(("Case decoded", "after the shift, outside the window"))
    else:
        text = ", ".join(f"{passes} passes, interferer {'on' if on else 'off'}" for passes, on in case["configs"])
        rows.append(("Configuration packets of the case", text or "none"))
        rows.append(("Sample beats of the case", f"{case['beats']:,}, peak {case['peak']}, rms {case['rms']:.1f}, "
                                                 f"{case['clipped']} of {2 * case['beats']:,} components at full "
                                                 f"scale"))
        passes = sorted({item[2] for item in inside})
        busy = sum(item[3] for item in inside) * period
        rows.append(("Input packets taken in the window", str(len(taken))))
        rows.append(("Status packets in the window", f"{len(inside)}, with {'/'.join(map(str, passes)) or 'no'} "
                                                     f"passes"))
        rows.append(("Frame cycles in the window", f"{sum(item[3] for item in inside):,} "
                                                   f"({100.0 * busy / (end - start):.1f}% of the window)"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the static IR drop report of one workload.")
    parser.add_argument("source", type=Path, help="the sign-off command's output folder of the workload")
    parser.add_argument("--workload", required=True, help="workload label, such as func or shift")
    parser.add_argument("--out", required=True, type=Path, help="folder for the report and the drop maps")
    parser.add_argument("--config", type=Path, default=Path("signoff/organza_icr.toml"), help="supply taps")
    parser.add_argument("--cases", type=Path, default=Path("tests/cases"))
    parser.add_argument("--note", default="make ir-reports", help="what the pictures say generated them")
    parser.add_argument("--window", nargs=2, default=list(WINDOW), metavar=("FROM", "TO"),
                        help="the bench FIGUREs that bound the power window")
    args = parser.parse_args()
    WINDOW[:] = args.window
    source, label = args.source, args.workload

    # Read the sign-off figures and the bench run
    say(f"{label}: reading {source}")
    report = read_report(source)
    report_path = source / "report.json"
    power, run, mode, corner = power_run(report, report_path)
    drops = drop_items(report, report_path)
    plusargs, flags = read_command(source)
    bench = read_bench(source)
    case = read_case(args.cases, bench["case"])

    # Check the power window against the bench figures
    start, end = bench["figures"][WINDOW[0]], bench["figures"][WINDOW[1]]
    if float(plusargs["so_from_ns"]) != start or float(plusargs["so_to_ns"]) != end:
        fail(f"the power window {plusargs['so_from_ns']} to {plusargs['so_to_ns']} ns is not the bench's "
             f"{WINDOW[0]} {start} and {WINDOW[1]} {end}")
    if end <= start or abs(report["figures"]["workload_ns"] - (end - start)) > 1.0:
        fail(f"the window {start} to {end} ns does not give workload_ns {report['figures']['workload_ns']}")
    if run_name(plusargs, flags) != run:
        fail(f"the power check's run {run} is not the activity run {run_name(plusargs, flags)}")
    if bench["shift"] and not (bench["shift"][1] <= start and bench["shift_done"] is not None
                               and end <= bench["shift_done"]):
        fail(f"the window {start} to {end} ns is not inside the shift")
    period = float(plusargs["period_ns"])
    say(f"{label}: run {run}, window {start} to {end} ns, {power:.2f} mW")

    # Taps of the main configuration, and the die of the analysed layout
    config = tomllib.loads(need(args.config).read_text())
    sources = config.get("power", {}).get("sources", {})
    die = read_die(source / "layout" / "final.def")

    # Measure each net
    if "VDD" not in drops or "VSS" not in drops:
        fail(f"the ir check gives {', '.join(sorted(drops))}, not VDD and VSS")
    supply = supply_volts(source, "VDD")
    if supply <= 0:
        fail(f"the supply of VDD is {supply} V")
    args.out.mkdir(parents=True, exist_ok=True)
    results = {}
    for net in sorted(drops):
        rows = read_voltages(source / "ir" / f"{net}.voltage.csv")
        level = supply_volts(source, net)
        drop, x, y, nearest, nearest_drop = worst_node(rows, level)
        percent, millivolts, bar, place = drops[net]
        if abs(drop * 1000.0 - millivolts) > 0.01 or abs(100.0 * drop / supply - percent) > 0.001:
            fail(f"{net}: the voltage file's worst drop {drop * 1000.0:.3f} mV is not the ir check's "
                 f"{millivolts} mV ({percent} %)")
        results[net] = (rows, level, drop, x, y, nearest, nearest_drop, bar, place)

    # Draw and judge each net
    summary = []
    failed = []
    for net, (rows, level, drop, x, y, nearest, nearest_drop, bar, place) in results.items():
        percent = 100.0 * drop / supply
        scaled = POWER_SCALE * percent
        verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
        if verdict != "pass":
            failed.append(net)
        picture = args.out / f"{label}_{net}.png"
        taps = [(tap[1], tap[2]) for tap in sources.get(net, [])]
        draw_map(rows, level, net, f"{net} static drop, {label} workload ({run}) at {power:.2f} mW", die, taps,
                 (x, y, drop * 1000.0), picture,
                 f"Generated by {args.note} (flow/ir_reports.py) from ir/{net}.voltage.csv of {source.name}")
        summary.append((net, drop, percent, scaled, verdict, x, y, nearest, nearest_drop, bar, place, picture.name))
        say(f"{label}: {net} {drop * 1000.0:.2f} mV, {percent:.3f}% at {power:.2f} mW and {scaled:.3f}% at "
            f"{POWER_SCALE} times (limit {LIMIT_PCT}%), {verdict}, at ({x:.2f}, {y:.2f}) near {nearest}; {picture}")

    # Write the report
    figures = report["figures"]
    title = f"Static IR drop, {label} workload"
    lines = [title, "=" * len(title), ""]
    lines += [f"Sign-off output ``{source}``, verdict {report['verdict']}, power and ir checks passed.", ""]
    lines += ["Workload", "--------", ""]
    lines += table([("Item", "Value"),
                    ("Bench run", run),
                    ("Mode and corner", f"{mode}, {corner}"),
                    ("Window", f"{start:,} to {end:,} ns ({end - start:,} ns)"),
                    ("Window figures", f"FIGURE {WINDOW[0]} {start}, FIGURE {WINDOW[1]} {end}"),
                    ("Core clock period", f"{period} ns")]
                   + workload_rows(bench, case, start, end, period))
    lines += ["", "Power", "-----", ""]
    lines += table([("Figure", "mW")] + [(name, f"{figures[name]:.3f}") for name in
                   ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if name in figures])
    lines += ["", f"At {POWER_SCALE} times the power: {POWER_SCALE * power:.2f} mW.", ""]
    lines += ["Static drop", "-----------", ""]
    lines += [f"Drop is given against the {supply:g} V supply. Static drop scales with current, so the drop at "
              f"{POWER_SCALE} times the power is {POWER_SCALE} times the measured drop, and the limit of "
              f"{LIMIT_PCT:g}% there is {LIMIT_PCT / POWER_SCALE:g}% at the measured power.", ""]
    lines += table([("Net", "Worst mV", "% measured", f"% at {POWER_SCALE}x", "Limit %", "Result", "x um", "y um",
                     "Nearest instance", "Its mV")]
                   + [(net, f"{drop * 1000.0:.3f}", f"{percent:.3f}", f"{scaled:.3f}", f"{LIMIT_PCT:g}", verdict,
                       f"{x:.2f}", f"{y:.2f}", nearest, f"{nearest_drop * 1000.0:.3f}")
                      for net, drop, percent, scaled, verdict, x, y, nearest, nearest_drop, *_ in summary])
    lines += ["", "The nearest instance is the nearest cell with a function to the worst node. The sign-off "
                  "command's own items:", ""]
    lines += [f"- {net}: {bar:g}% bar at the measured power, worst at {place}" for net, *rest in summary
              for bar, place in [rest[8:10]]]
    for net, *rest in summary:
        lines += ["", f".. image:: {rest[-1]}", f"   :alt: {net} static drop map of the {label} workload"]
    report_file = args.out / f"{label}.rst"
    report_file.write_text("\n".join(lines) + "\n")
    say(f"{label}: report {report_file}")
    if failed:
        fail(f"{label}: {', '.join(failed)} over {LIMIT_PCT}% at {POWER_SCALE} times the power")


if __name__ == "__main__":
    main()
