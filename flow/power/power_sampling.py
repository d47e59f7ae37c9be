#!/usr/bin/env python3
"""Phase power of a pass by cluster-based stratified sampling of a per-cycle power log"""

import argparse
import csv
import json
import math
import random
import re
import sys
from pathlib import Path

STATES = {"IDLE": 0, "DETECT_PREPARE": 1, "DETECT_RUN": 2, "DECODE_START": 3, "DECODE_RUN": 4, "FRAME_END": 5}
PHASES = ("interferer", "desired", "decoding", "output", "idle")
CONFIDENCE_Z = 2.576
STRATA = 30


class LogError(Exception):
    pass


def read_units(path):
    units = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise LogError(f"{path}: unit line '{line}' needs a name, a cluster and a scope")
        units.append(tuple(words))
    if not units:
        raise LogError(f"{path} lists no units")
    return units


def unit_of(name, scopes):
    best = None
    for unit, scope in scopes:
        if (name == scope or name.startswith(scope + ".")) and (best is None or len(scope) > len(best[1])):
            best = (unit, scope)
    return best[0] if best else None


def read_subtrees(path, units):
    """Clock gates as (gate, signal, unit), and the gate that each subtree cell lies below"""
    scopes = [(name, scope) for name, _, scope in units]
    gates, below = {}, {}
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or not {"gate", "signal", "instance"} <= set(rows.fieldnames):
            raise LogError(f"{path} has no gate, signal and instance columns")
        for row in rows:
            gate = row["gate"]
            if gate not in gates:
                unit = unit_of(gate, scopes)
                if unit is None:
                    raise LogError(f"{path}: clock gate {gate} lies in no unit")
                gates[gate] = (row["signal"], unit)
            if row["instance"] in below:
                raise LogError(f"{path}: {row['instance']} lies below two gates")
            below[row["instance"]] = gate
    if not gates:
        raise LogError(f"{path} lists no clock gates")
    return gates, below


def unit_power(instances_path, units, below=None):
    """Sign-off power in W of each unit, of each gate's clock subtree, and of everything outside them;
    and the power that the subtrees took from outside and from the units"""
    scopes = [(name, scope) for name, _, scope in units]
    power = {name: 0.0 for name, _, _ in units}
    below = below or {}
    subtree = {gate: 0.0 for gate in set(below.values())}
    taken = {gate: {"outside": 0.0, "unit": 0.0} for gate in subtree}
    seen = set()
    outside = 0.0
    with open(instances_path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "total_w"} <= set(rows.fieldnames):
            raise LogError(f"{instances_path} has no instance and total_w columns")
        for row in rows:
            unit = unit_of(row["instance"], scopes)
            value = float(row["total_w"])
            gate = below.get(row["instance"])
            if gate is not None:
                subtree[gate] += value
                taken[gate]["outside" if unit is None else "unit"] += value
                seen.add(row["instance"])
            elif unit is None:
                outside += value
            else:
                power[unit] += value
    empty = [name for name, value in power.items() if value <= 0.0]
    if empty:
        raise LogError(f"no power in {instances_path} for the units {', '.join(empty)}")
    missing = sorted(set(below) - seen)
    if missing:
        raise LogError(f"{len(missing)} subtree cells have no power in {instances_path}, first {missing[0]}")
    return power, subtree, taken, outside


def read_report(path):
    """Total power and activity window of the sign-off power check"""
    report = json.loads(Path(path).read_text())
    check = report["checks"].get("power")
    if not check or check.get("status") != "pass":
        raise LogError(f"{path}: the power check did not pass")
    window = None
    for note in check.get("notes", []):
        found = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    if window is None:
        raise LogError(f"{path}: the power check does not give its activity window")
    figures = {name: value["value"] for name, value in check["figures"].items()}
    return figures, window


def read_log(path, units, signals=()):
    """Cycles of the log, each (start_ns, phase, toggles per unit, toggles per gated clock);
    every cycle, unit and gated clock must be there"""
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header is None:
            raise LogError(f"{path} is empty")
        names = [name for name, _, _ in units]
        missing = [name for name in ["cycle", "start_ns", "state", "desired_stage", "m_axis_tvalid", *names,
                                     *signals] if name not in header]
        if missing:
            raise LogError(f"{path} has no column for {', '.join(missing)}")
        column = {name: header.index(name) for name in header}
        cycles = []
        previous = None
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise LogError(f"{path} line {number}: {len(row)} fields, header has {len(header)}")
            try:
                cycle = int(row[column["cycle"]])
                start = float(row[column["start_ns"]])
                counts = [int(row[column[name]]) for name in names]
                clocks = [int(row[column[name]]) for name in signals]
                state = int(row[column["state"]], 2)
                desired = row[column["desired_stage"]] == "1"
                valid = row[column["m_axis_tvalid"]] == "1"
            except ValueError:
                raise LogError(f"{path} line {number}: unreadable field in {row[:5]}") from None
            if previous is not None and cycle != previous + 1:
                raise LogError(f"{path} line {number}: cycle {cycle} follows cycle {previous}")
            previous = cycle
            if state in (STATES["DETECT_PREPARE"], STATES["DETECT_RUN"]):
                phase = "desired" if desired else "interferer"
            elif state in (STATES["DECODE_START"], STATES["DECODE_RUN"]):
                phase = "decoding"
            elif valid:
                phase = "output"
            else:
                phase = "idle"
            cycles.append((start, phase, counts, clocks))
    if not cycles:
        raise LogError(f"{path} holds no cycles")
    return cycles


def model(cycles, units, power, outside, window, subtrees=()):
    """Per-cycle power of each unit in mW, scaled so that each unit's mean over the window is its sign-off power.
    Each clock subtree (unit position, sign-off W) follows the toggles of its gated clock."""
    inside = [index for index, (start, _, _, _) in enumerate(cycles) if window[0] <= start < window[1]]
    if len(inside) < 1000:
        raise LogError(f"the log covers only {len(inside)} cycles of the sign-off window {window}")
    first, last = cycles[0][0], cycles[-1][0]
    if first > window[0] + 10.0 or last < window[1] - 20.0:
        raise LogError(f"the log ({first} to {last} ns) does not span the sign-off window {window}")
    scale = []
    for position, (name, _, _) in enumerate(units):
        mean = sum(cycles[index][2][position] for index in inside) / len(inside)
        scale.append(power[name] * 1e3 / mean if mean > 0 else None)
    clock_scale = []
    for column, (_, watts) in enumerate(subtrees):
        mean = sum(cycles[index][3][column] for index in inside) / len(inside)
        clock_scale.append(watts * 1e3 / mean if mean > 0 else None)
    rows = []
    for start, phase, counts, clocks in cycles:
        values = [power[units[position][0]] * 1e3 if factor is None else factor * counts[position]
                  for position, factor in enumerate(scale)]
        for column, (position, watts) in enumerate(subtrees):
            factor = clock_scale[column]
            values[position] += watts * 1e3 if factor is None else factor * clocks[column]
        rows.append((start, phase, values))
    return rows, outside * 1e3


def stratified(values, strata, generator):
    """Mix-and-stratify: sort by the predictor, draw one unit per equal stratum; mean and variance"""
    ordered = sorted(values)
    count = len(ordered)
    strata = max(2, min(strata, count))
    bounds = [round(index * count / strata) for index in range(strata + 1)]
    drawn = [ordered[generator.randrange(bounds[index], bounds[index + 1])] for index in range(strata)]
    mean = sum(drawn) / strata
    # Collapsed strata: pair neighbours, because one draw per stratum gives no variance of its own
    variance = sum((drawn[index] - drawn[index + 1]) ** 2 for index in range(0, strata - 1, 2)) / strata ** 2
    return mean, variance, strata


def estimate(rows, units, constant, phase, generator):
    """Sampled mean power of a phase against the full log, with the 99% bound"""
    selected = [values for _, name, values in rows if name == phase]
    if not selected:
        return None
    clusters = {}
    for position, (_, cluster, _) in enumerate(units):
        clusters.setdefault(cluster, []).append(position)
    full = constant + sum(sum(values) for values in selected) / len(selected)
    total, variance, drawn = constant, 0.0, 0
    for positions in clusters.values():
        size = len(positions)
        population = [size * values[position] for values in selected for position in positions]
        mean, spread, strata = stratified(population, STRATA, generator)
        total += mean
        variance += spread
        drawn += strata
    system = [constant + sum(values) for values in selected]
    average = sum(system) / len(system)
    relative = sum((value - average) ** 2 for value in system) / len(system) / average ** 2
    ideal = (CONFIDENCE_Z / 0.05) ** 2 * relative
    return {"phase": phase, "cycles": len(selected), "full_mw": full, "sampled_mw": total,
            "bound_mw": CONFIDENCE_Z * math.sqrt(variance), "units_drawn": drawn, "ideal_cycles": ideal}


def occurrences(rows, phase):
    """Stretches of consecutive cycles in one phase: (first, last, mean mW over the units)"""
    runs = []
    start = None
    for index, (_, name, _) in enumerate(rows + [(0.0, None, [])]):
        if name == phase and start is None:
            start = index
        elif name != phase and start is not None:
            runs.append((start, index - 1))
            start = None
    return runs


def report_subtrees(gates, below, taken):
    """Power that each unit's clock subtrees took from outside the units and from the unit itself"""
    print(f"{'unit':<12} {'gates':>5} {'cells':>6} {'from outside mW':>16} {'from unit mW':>13}")
    moved = {}
    for unit in sorted({unit for _, unit in gates.values()}):
        own = [gate for gate, (_, owner) in gates.items() if owner == unit]
        cells = sum(1 for gate in below.values() if gate in own)
        outside = sum(taken[gate]["outside"] for gate in own) * 1e3
        inside = sum(taken[gate]["unit"] for gate in own) * 1e3
        print(f"{unit:<12} {len(own):>5} {cells:>6} {outside:>16.3f} {inside:>13.3f}")
        moved[unit] = {"gates": len(own), "cells": cells, "from_outside_mw": outside, "from_unit_mw": inside}
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="toggles per unit and cycle (vcd_toggles)")
    parser.add_argument("--units", required=True)
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off report")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--subtrees", help="clock subtree cells below each gate (clock_subtrees.py)")
    parser.add_argument("--busy", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"), required=True,
                        help="the bench's busy window in the logged run")
    parser.add_argument("--period-ns", type=float, default=7.14)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", help="write the phase table here")
    args = parser.parse_args()

    try:
        units = read_units(args.units)
        figures, window = read_report(args.report)
        gates, below = read_subtrees(args.subtrees, units) if args.subtrees else ({}, {})
        moved = {}
        power, subtree, taken, outside = unit_power(args.instances, units, below)
        instance_total = (sum(power.values()) + sum(subtree.values()) + outside) * 1e3
        if abs(instance_total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
            raise LogError(f"the instances sum to {instance_total:.2f} mW, the report gives {figures['power_mw']:.2f}")
        if gates:
            print(f"power sampling: {len(units)} units hold {sum(power.values()) * 1e3:.2f} mW and the clock "
                  f"subtrees of {len(gates)} gates {sum(subtree.values()) * 1e3:.3f} mW, {outside * 1e3:.2f} mW "
                  f"lie outside them (ungated clock tree and top-level cells)", flush=True)
            moved = report_subtrees(gates, below, taken)
        else:
            print(f"power sampling: {len(units)} units hold {sum(power.values()) * 1e3:.2f} mW, "
                  f"{outside * 1e3:.2f} mW outside them (clock tree and top-level cells)", flush=True)
        ordered = sorted(gates)
        cycles = read_log(args.log, units, [gates[gate][0] for gate in ordered])
        print(f"power sampling: {len(cycles)} cycles from {cycles[0][0]:.1f} to {cycles[-1][0]:.1f} ns", flush=True)
        position = {name: index for index, (name, _, _) in enumerate(units)}
        subtrees = [(position[gates[gate][1]], subtree[gate]) for gate in ordered]
        rows, constant = model(cycles, units, power, outside, window, subtrees)
    except (LogError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"power sampling: FAILED, {error}", file=sys.stderr)
        return 1

    # Check the model's mean on the bench's own busy window
    busy = [constant + sum(values) for start, _, values in rows if args.busy[0] <= start < args.busy[1]]
    if not busy:
        print("power sampling: FAILED, no logged cycle in the busy window", file=sys.stderr)
        return 1
    busy_mean = sum(busy) / len(busy)
    error = (busy_mean - figures["power_mw"]) / figures["power_mw"] * 100
    print(f"power sampling: model mean {busy_mean:.2f} mW over the busy window {args.busy[0]:.0f} to "
          f"{args.busy[1]:.0f} ns ({len(busy)} cycles), sign-off {figures['power_mw']:.2f} mW, {error:+.2f}%")
    if abs(error) > 2.0:
        print("power sampling: FAILED, the model's mean is more than 2% from the sign-off power", file=sys.stderr)
        return 1

    # Estimate each phase by sampling and compare with the full log
    generator = random.Random(args.seed)
    busy_rows = [row for row in rows if args.busy[0] <= row[0] < args.busy[1]]
    results = []
    print(f"{'phase':<11} {'cycles':>7} {'full mW':>8} {'sampled':>8} {'bound':>6} {'drawn':>6} {'k_ideal':>8}")
    for phase in PHASES:
        result = estimate(busy_rows, units, constant, phase, generator)
        if result is None:
            print(f"{phase:<11} no cycles")
            continue
        results.append(result)
        print(f"{phase:<11} {result['cycles']:>7} {result['full_mw']:>8.2f} {result['sampled_mw']:>8.2f} "
              f"{result['bound_mw']:>6.2f} {result['units_drawn']:>6} {result['ideal_cycles']:>8.1f}")
        if abs(result["sampled_mw"] - result["full_mw"]) > result["bound_mw"] + 1e-9:
            print(f"power sampling: note, {phase} sampled outside its bound")

    # Highest phase and its hottest stretch
    pass_phases = [result for result in results if result["phase"] in PHASES[:4]]
    peak = max(pass_phases, key=lambda result: result["full_mw"])
    stretches = []
    for first, last in occurrences(busy_rows, peak["phase"]):
        mean = constant + sum(sum(busy_rows[index][2]) for index in range(first, last + 1)) / (last - first + 1)
        stretches.append((mean, busy_rows[first][0], busy_rows[last][0] + args.period_ns, last - first + 1))
    print(f"power sampling: highest phase {peak['phase']}, {peak['full_mw']:.2f} mW over {len(stretches)} stretches")
    for mean, start, end, count in stretches:
        print(f"  stretch {start:.1f} to {end:.1f} ns, {count} cycles, {mean:.2f} mW")
    if args.table:
        Path(args.table).write_text(json.dumps({"busy_mean_mw": busy_mean, "signoff_mw": figures["power_mw"],
                                                "phases": results, "peak": peak["phase"], "subtrees": moved,
                                                "stretches": stretches}, indent=1))
    print("power sampling: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
