#!/usr/bin/env python3
"""Ratio of timed to zero-delay switched capacitance, and the power and drop it implies"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Two-sided 99% quantiles of Student's t by degrees of freedom. A count
# between two rows takes the lower row's value, which is the larger quantile.
T_QUANTILES = {1: 63.657, 2: 9.925, 3: 5.841, 4: 4.604, 5: 4.032, 6: 3.707, 7: 3.499, 8: 3.355, 9: 3.250,
               10: 3.169, 12: 3.055, 15: 2.947, 20: 2.845, 30: 2.750, 40: 2.704, 60: 2.660, 120: 2.617}
CONFIDENCE_Z = 2.576
DROP_LIMIT_PCT = 1.6
# Slack of the bench's times against the timed run's lag, well under one core cycle
LAG_TOLERANCE_NS = 2.5
CLUSTERS = ("lanes", "rows", "others")


class RatioError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_units(path):
    units = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise RatioError(f"{path}: unit line '{line}' needs a name, a cluster and a scope")
        name, cluster, scope = words
        units.append((name, cluster if cluster in CLUSTERS else "others", scope))
    if not units:
        raise RatioError(f"no units in {path}")
    return units


def read_liberty(paths):
    """Input pin capacitance (pF) of every cell and pin, a bus's value standing for each of its bits"""
    capacitance = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{")
    value = re.compile(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;")
    for path in paths:
        stack = []
        for line in Path(path).read_text().splitlines():
            opened, closed = line.count("{"), line.count("}")
            found = group.match(line)
            if found:
                stack.append(found.groups())
                opened -= 1
            stack.extend([("other", "")] * opened)
            found = value.match(line)
            if found and stack and stack[-1][0] in ("pin", "bus"):
                cells = [name for kind, name in stack if kind == "cell"]
                if cells:
                    capacitance[(cells[-1], stack[-1][1])] = float(found.group(1))
            del stack[len(stack) - min(closed, len(stack)):]
    if not capacitance:
        raise RatioError("no pin capacitance in the Liberty files")
    return capacitance


def pin_capacitance(capacitance, cell, pin):
    if (cell, pin) in capacitance:
        return capacitance[(cell, pin)]
    bus = pin.split("[")[0]
    if (cell, bus) in capacitance:
        return capacitance[(cell, bus)]
    raise RatioError(f"no capacitance of pin {pin} of {cell} in the Liberty files")


def read_spef(path, capacitance):
    """Per net: wire and load pin capacitance (pF), driving instance and load instances"""
    names = {}
    nets = {}
    text = Path(path).read_text()
    name_map = text.find("*NAME_MAP")
    if name_map < 0:
        raise RatioError(f"{path} has no name map")
    body_start = text.find("\n*D_NET", name_map)
    for line in text[name_map:body_start].splitlines()[1:]:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = plain(words[1])

    def resolve(token):
        instance, _, pin = token.rpartition(":")
        return names.get(instance, plain(instance)), pin

    for block in text[body_start:].split("\n*D_NET ")[1:]:
        lines = block.splitlines()
        head = lines[0].split()
        net = names.get(head[0], plain(head[0]))
        entry = {"wire": float(head[1]), "pins": 0.0, "driver": None, "loads": []}
        in_connections = False
        for line in lines[1:]:
            if line.startswith("*CONN"):
                in_connections = True
                continue
            if line.startswith(("*CAP", "*RES", "*END")):
                if in_connections:
                    break
                continue
            if not in_connections:
                continue
            words = line.split()
            if words[0] == "*I":
                instance, pin = resolve(words[1])
                cell = words[words.index("*D") + 1] if "*D" in words else None
                if cell is None:
                    raise RatioError(f"{path}: pin {words[1]} of net {net} has no cell")
                if words[2] == "O":
                    entry["driver"] = instance
                else:
                    entry["loads"].append(instance)
                    entry["pins"] += pin_capacitance(capacitance, cell, pin)
            elif words[0] == "*P" and words[2] == "I":
                entry["driver"] = "<port>"
        nets[net] = entry
    if not nets:
        raise RatioError(f"no nets in {path}")
    return nets


def assign_units(nets, units):
    """Unit of every net: its driver's, where named registers and macros give it
    directly and other cells take the unit of the nearest named cell they feed"""
    scopes = sorted(((scope, name) for name, _, scope in units), key=lambda item: -len(item[0]))
    label = {}
    instances = set()
    for entry in nets.values():
        instances.update(entry["loads"])
        if entry["driver"]:
            instances.add(entry["driver"])
    for instance in sorted(instances):
        for scope, name in scopes:
            if instance == scope or instance.startswith(scope + "."):
                label[instance] = name
                break
    inputs = defaultdict(list)
    for net, entry in nets.items():
        for load in entry["loads"]:
            inputs[load].append(net)
    queue = sorted(label)
    while queue:
        following = []
        for instance in queue:
            for net in inputs[instance]:
                driver = nets[net]["driver"]
                if driver and driver != "<port>" and driver not in label:
                    label[driver] = label[instance]
                    following.append(driver)
        queue = following
    net_unit = {}
    for net, entry in nets.items():
        unit = label.get(entry["driver"])
        if unit is None:
            unit = next((label[load] for load in entry["loads"] if load in label), "top")
        net_unit[net] = unit
    return net_unit


def read_nets(path, stretch_count):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net"] + [f"s{index}" for index in range(stretch_count)]:
            raise RatioError(f"{path}: header {header[:4]} is not the net and {stretch_count} stretches")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != stretch_count + 1:
                raise RatioError(f"{path} line {number}: {len(fields)} fields")
            rows[plain(fields[0])] = [int(value) for value in fields[1:]]
    return rows


def read_cycles(path, stretches, period_ns, first_edge_ns):
    """Check that the log holds every cycle of every stretch, once and in order"""
    expected = []
    for index, (start, end) in enumerate(stretches):
        count = round((end - start) / period_ns)
        expected += [(index, cycle) for cycle in range(count)]
    seen = []
    first = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["stretch", "cycle", "start_ns", "toggles"]:
            raise RatioError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise RatioError(f"{path} line {number}: {len(fields)} fields")
            stretch, cycle = int(fields[0]), int(fields[1])
            if stretch >= len(stretches):
                raise RatioError(f"{path} line {number}: stretch {stretch} of {len(stretches)}")
            first.setdefault(stretch, (cycle, float(fields[2])))
            offset = cycle - first[stretch][0]
            if seen and seen[-1][0] == stretch and offset != seen[-1][1] + 1:
                raise RatioError(f"{path} line {number}: cycle {cycle} follows cycle {first[stretch][0] + seen[-1][1]}")
            seen.append((stretch, offset))
    for index, (start, _end) in enumerate(stretches):
        if index not in first:
            raise RatioError(f"{path} has no cycles of stretch {index}")
        # The log gives the start to six digits, so the cycle number decides
        cycle = round((start - first_edge_ns) / period_ns)
        if first[index][0] != cycle or abs(first[index][1] - start) > period_ns / 2:
            raise RatioError(f"{path}: stretch {index} starts with cycle {first[index][0]} at {first[index][1]} ns, "
                             f"not cycle {cycle} at {start} ns")
    if seen != expected:
        raise RatioError(f"{path} holds {len(seen)} cycles, the stretches {len(expected)}")
    return len(seen)


def read_figures(folder):
    figures = {}
    for line in (folder / "figures.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    if "peak_from_ns" not in figures:
        raise RatioError(f"{folder / 'figures.txt'} has no peak window")
    return figures


def quantile(freedom):
    rows = [count for count in T_QUANTILES if count <= freedom]
    return T_QUANTILES[max(rows)] if freedom <= max(T_QUANTILES) else CONFIDENCE_Z


def ratio_with_bound(samples):
    """Ratio estimate over (timed, zero-delay) samples with its 99% bound, and
    the residual sum of squares for combining clusters"""
    timed = sum(sample[0] for sample in samples)
    zero = sum(sample[1] for sample in samples)
    if zero <= 0 or len(samples) < 2:
        raise RatioError(f"{len(samples)} samples with {zero} zero-delay switched capacitance")
    ratio = timed / zero
    residual = sum((t - ratio * z) ** 2 for t, z in samples) / (len(samples) - 1)
    spread = len(samples) * residual
    bound = quantile(len(samples) - 1) * math.sqrt(spread) / zero
    return ratio, bound, spread, timed, zero


def apply_ratio(path, overall, label):
    """Power and drop of one sign-off report with the ratio applied to its dynamic power"""
    report = json.loads(Path(path).read_text())
    power = report["checks"]["power"]["figures"]
    total = power["power_mw"]["value"]
    leakage = power["leakage_power_mw"]["value"]
    switching = power["switching_power_mw"]["value"]
    dynamic = total - leakage
    corrected = leakage + dynamic * overall["ratio"]
    upper = leakage + dynamic * (overall["ratio"] + overall["bound"])
    switching_only = total + switching * (overall["ratio"] - 1)
    print(f"glitch ratio: {path}: {total:.2f} mW, {dynamic:.2f} mW dynamic, {switching:.2f} mW switching")
    print(f"glitch ratio: ratio of {label} {overall['ratio']:.4f} +- {overall['bound']:.4f} on the dynamic power: "
          f"{corrected:.2f} mW, at most {upper:.2f} mW (on the switching power alone {switching_only:.2f} mW)")
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        found = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if not found or not value:
            continue
        measured = float(value.group(1))
        drops[found.group(1)] = {"measured_pct": measured, "corrected_pct": measured * corrected / total,
                                 "upper_pct": measured * upper / total}
        print(f"glitch ratio: drop on {found.group(1)} {measured:.3f}% at {total:.2f} mW, "
              f"{measured * corrected / total:.3f}% at {corrected:.2f} mW, {measured * upper / total:.3f}% "
              f"at {upper:.2f} mW (limit {DROP_LIMIT_PCT}%)")
    if len(drops) != 2:
        raise RatioError(f"{path} gives {len(drops)} drop items, not one per rail")
    return {"report": str(path), "power_mw": total, "dynamic_mw": dynamic, "switching_mw": switching,
            "corrected_mw": corrected, "upper_mw": upper, "switching_only_mw": switching_only, "drops": drops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="typical parasitics of the final layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical cell and macro views")
    parser.add_argument("--units", required=True, help="units with their clusters and scopes")
    parser.add_argument("--kinds", required=True, help="kind of each stretch, comma separated")
    parser.add_argument("--timed", required=True, help="toggle logs of the timed run")
    parser.add_argument("--zero", required=True, help="toggle logs of the zero-delay run")
    parser.add_argument("--report", required=True, help="sign-off report with the power and drop")
    parser.add_argument("--stretches", required=True, help="FROM_NS-TO_NS, comma separated")
    parser.add_argument("--timed-lag-cycles", type=int, default=0,
                        help="core cycles by which the timed run lags the zero-delay run and its stretches")
    parser.add_argument("--period-ns", type=float, default=7.14)
    parser.add_argument("--first-edge-ns", type=float, default=3.57, help="first rising core clock edge")
    parser.add_argument("--peak-report", help="sign-off report of the peak variant, for the peak ratio")
    parser.add_argument("--out", help="ratios and figures as JSON")
    args = parser.parse_args()

    try:
        kinds = args.kinds.split(",")
        stretches = [tuple(float(value) for value in item.split("-")) for item in args.stretches.split(",")]
        if len(kinds) != len(stretches) or set(kinds) - {"peak", "ordinary"}:
            raise RatioError(f"kinds {kinds} do not name each of the {len(stretches)} stretches peak or ordinary")
        units = read_units(args.units)
        capacitance = read_liberty(args.liberty)
        nets = read_spef(args.spef, capacitance)
        net_unit = assign_units(nets, units)
        cluster_of = {name: cluster for name, cluster, _ in units}
        cluster_of["top"] = "others"
        wire = sum(entry["wire"] for entry in nets.values())
        pins = sum(entry["pins"] for entry in nets.values())
        print(f"glitch ratio: {len(nets)} nets, {wire:.1f} pF of wire and {pins:.1f} pF of pins, "
              f"{sum(1 for unit in net_unit.values() if unit == 'top')} nets outside the units")

        lag_ns = args.timed_lag_cycles * args.period_ns
        logged = {"timed": [(start + lag_ns, end + lag_ns) for start, end in stretches], "zero": stretches}
        logs = {}
        for label, folder in (("timed", Path(args.timed)), ("zero", Path(args.zero))):
            cycles = read_cycles(folder / "cycles.tsv", logged[label], args.period_ns, args.first_edge_ns)
            rows = read_nets(folder / "nets.tsv", len(stretches))
            missing = [net for net in nets if net not in rows]
            if missing:
                raise RatioError(f"{folder / 'nets.tsv'} has no toggles of {len(missing)} nets, "
                                 f"such as {', '.join(missing[:3])}")
            logs[label] = rows
            print(f"glitch ratio: {label} log, {len(rows)} nets, {cycles} cycles in {len(stretches)} stretches")
        figures = {label: read_figures(Path(folder)) for label, folder in (("timed", args.timed),
                                                                            ("zero", args.zero))}
        if lag_ns:
            # The input side lags by whole sample periods and the core by whole core cycles, and the bench
            # prints whole nanoseconds, so the times may differ from the lag by a little over a nanosecond
            moved = {name: value - lag_ns if name.endswith("_ns") else value
                     for name, value in figures["timed"].items()}
            matched = moved.keys() == figures["zero"].keys() and all(
                abs(value - figures["zero"][name]) <= (LAG_TOLERANCE_NS if name.endswith("_ns") else 0.0)
                for name, value in moved.items())
        else:
            matched = figures["timed"] == figures["zero"]
        if not matched:
            raise RatioError(f"the two runs give different bench figures with a lag of {args.timed_lag_cycles} "
                             f"core cycles: {figures['timed']} and {figures['zero']}")
        if lag_ns:
            print(f"glitch ratio: the timed run lags by {args.timed_lag_cycles} core cycles ({lag_ns:.2f} ns), "
                  f"its stretches with it")
        peak_from = figures["zero"]["peak_from_ns"]
        if not any(kind == "peak" and abs(start - peak_from) <= args.period_ns
                   for kind, (start, _end) in zip(kinds, stretches)):
            raise RatioError(f"no peak stretch starts at the bench's peak window, {peak_from} ns")

        # Switched capacitance of each unit in each stretch (pF times toggles)
        switched = {label: defaultdict(float) for label in logs}
        for net, entry in nets.items():
            load = entry["wire"] + entry["pins"]
            unit = net_unit[net]
            for label, rows in logs.items():
                for index, count in enumerate(rows[net]):
                    switched[label][(unit, index)] += load * count
        samples = defaultdict(list)
        for (unit, index), zero in switched["zero"].items():
            sample = (switched["timed"][(unit, index)], zero)
            cluster = cluster_of[unit]
            for group in (cluster, "all"):
                for kind in (kinds[index], "both"):
                    samples[(group, kind)].append(sample)

        # Ratio per cluster, and in total with the clusters as strata
        results = {}
        print(f"{'cluster':10s} {'stretches':10s} {'samples':>7s} {'timed pF':>12s} {'zero pF':>12s} "
              f"{'ratio':>7s} {'bound':>7s}")
        for kind in ("ordinary", "peak", "both"):
            spread_total = timed_total = zero_total = 0.0
            for cluster in CLUSTERS:
                group = samples[(cluster, kind)]
                ratio, bound, spread, timed, zero = ratio_with_bound(group)
                results[f"{cluster}/{kind}"] = {"ratio": ratio, "bound": bound, "samples": len(group),
                                                "timed_pf": timed, "zero_pf": zero}
                timed_total += timed
                zero_total += zero
                print(f"{cluster:10s} {kind:10s} {len(group):7d} {timed:12.1f} {zero:12.1f} {ratio:7.4f} "
                      f"{bound:7.4f}")
            ratio = timed_total / zero_total
            spread_total = sum(ratio_with_bound(samples[(cluster, kind)])[2] for cluster in CLUSTERS)
            bound = quantile(len(samples[("all", kind)]) - len(CLUSTERS)) * math.sqrt(spread_total) / zero_total
            results[f"total/{kind}"] = {"ratio": ratio, "bound": bound,
                                        "samples": len(samples[("all", kind)]),
                                        "timed_pf": timed_total, "zero_pf": zero_total}
            print(f"{'total':10s} {kind:10s} {len(samples[('all', kind)]):7d} {timed_total:12.1f} "
                  f"{zero_total:12.1f} {ratio:7.4f} {bound:7.4f}")

        # Functional power and static drop with the ratio applied to the dynamic part
        applied = {"main": apply_ratio(args.report, results["total/both"], "all six stretches")}
        if args.peak_report:
            applied["peak"] = apply_ratio(args.peak_report, results["total/peak"], "the peak stretches")
        else:
            print("glitch ratio: no peak variant report given, so the peak ratio is not applied")
        worst = max(drop["upper_pct"] for entry in applied.values() for drop in entry["drops"].values())
    except (RatioError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"glitch ratio: FAILED, {error}")
        return 1

    if args.out:
        Path(args.out).write_text(json.dumps({"ratios": results, "applied": applied}, indent=1) + "\n")
    verdict = "within" if worst <= DROP_LIMIT_PCT else "ABOVE"
    print(f"glitch ratio: worst drop at the upper power {worst:.3f}%, {verdict} the {DROP_LIMIT_PCT}% limit")
    return 0 if worst <= DROP_LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
