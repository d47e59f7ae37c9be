#!/usr/bin/env python3
"""Spare cell binding of the status logic"""

import argparse
import csv
import math
import multiprocessing
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# Spare kinds and the ways a mapped cell can use them: slot kind and the
# mapped pin that drives each slot pin (LOW for the cluster's tie-low)
USES = {
    "nor2": [("nor2", {"A": "A", "B": "B", "Y": "Y"}),
             ("a21oi", {"A1": "A", "A2": "A", "B1": "B", "Y": "Y"})],
    "nand2": [("nand2", {"A": "A", "B": "B", "Y": "Y"}),
              ("a21oi", {"A1": "A", "A2": "B", "B1": "LOW", "Y": "Y"})],
    "inv": [("inv", {"A": "A", "Y": "Y"}),
            ("nand2", {"A": "A", "B": "A", "Y": "Y"}),
            ("nor2", {"A": "A", "B": "A", "Y": "Y"})],
    "a21oi": [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"})],
    "mux2": [("mux2", {"A0": "A0", "A1": "A1", "S": "S", "X": "X"})],
    "or2": [("mux2", {"S": "A", "A0": "B", "A1": "HIGH", "X": "Y"})],
}
SLOTS = {"nand2": 2, "nor2": 2, "inv": 2, "a21oi": 1, "mux2": 1}
# Slow-corner delay model of the spare kinds: intrinsic delay in ns and drive
# resistance in ns per pF, fitted to the extracted timing of a first binding
DELAY = {"inv": (0.12, 8.0), "nand2": (0.15, 10.0), "nor2": (0.2, 12.0), "a21oi": (0.2, 14.0),
         "mux2": (0.35, 5.0), "or2": (0.35, 5.0)}
WIRE_PF_PER_UM = 0.0002
PIN_PF = 0.003
TAP_NS_PER_PF = 10.0
TIMING_MARGIN_NS = 0.8
TIMING_WEIGHT = 10000.0
FLOPS = [("first_satisfied", "u_sequencer.first_satisfied"), ("captured_first_satisfied", "u_output.first_satisfied")]



def def_sections(path):
    text = Path(path).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        point = re.search(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if point:
            places[name.replace("\\", "")] = (master, int(point.group(1)) / 1000, int(point.group(2)) / 1000)
    members = {}
    pin_net = {}
    upper = set()
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)(.*?);\s*$", nets, re.M | re.S):
        name = match.group(1).replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        members[name] = pins
        for pin in pins:
            pin_net[pin] = name
        if re.search(r"\b(Metal5|TopMetal\d|Via4)\b", match.group(3)):
            upper.add(name)
    return places, members, pin_net, upper


def read_mapped(path):
    """Cells of the mapped netlist: name -> (kind, {pin: net})"""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"sg13g2_(\w+?)_1\s+(\S+)\s*\((.*?)\);", text, re.S):
        kind, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^)]*?)\s*\)", body))
        cells[name] = (kind, {pin: net.strip() for pin, net in pins.items()})
    return cells


def write_repeated(source, long_nets, path, far=None):
    """The mapped netlist with an inverter pair on each long net. Where far
    names some of a net's loads, only those move behind the pair."""
    far = far or {}
    text = Path(source).read_text()
    cells = read_mapped(source)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            outputs.add(name)
        else:
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    wires = []
    for index, net in enumerate(sorted(long_nets)):
        middle, inner = f"_rep{index}_middle_", f"_rep{index}_inner_"
        wires += [middle, inner]
        if net in outputs:
            # The driver moves to an inner net, and the pair drives the port
            for name, (kind, pins) in cells.items():
                for pin, value in pins.items():
                    if value == net and pin in ("X", "Y"):
                        pins[pin] = inner
            cells[f"_rep{index}a_"] = ("inv", {"A": inner, "Y": middle})
            cells[f"_rep{index}b_"] = ("inv", {"A": middle, "Y": net})
        else:
            # The loads, or the far ones alone, move behind the pair
            for name, (kind, pins) in cells.items():
                for pin, value in pins.items():
                    if value == net and pin not in ("X", "Y") and (net not in far or (name, pin) in far[net]):
                        pins[pin] = inner
            cells[f"_rep{index}a_"] = ("inv", {"A": net, "Y": middle})
            cells[f"_rep{index}b_"] = ("inv", {"A": middle, "Y": inner})
    header = text[:re.search(r"^\s*sg13g2_", text, re.M).start()]
    lines = [header.rstrip("\n")]
    lines += [f"  wire {wire};" for wire in wires]
    for name, (kind, pins) in cells.items():
        connections = ", ".join(f".{pin}({value})" for pin, value in pins.items())
        lines.append(f"  sg13g2_{kind}_1 {name} ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


ANNEAL = None


def run_anneal(seed):
    return ANNEAL(seed)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--access", required=True)
    parser.add_argument("--rewires", required=True, help="frozen inputs tied to a constant")
    parser.add_argument("--timing", required=True, help="arrival and required times of the taps and spare flops")
    parser.add_argument("--clusters", type=int, default=10)
    parser.add_argument("--repeater-um", type=float, default=350.0,
                        help="span from which a net weighs more, and over which it is reported")
    parser.add_argument("--pair-um", type=float, default=500.0,
                        help="span over which a net gets an inverter pair, with --repeaters")
    parser.add_argument("--repeaters", action="store_true", help="put inverter pairs on long nets")
    parser.add_argument("--no-repeaters", action="store_true", help="second pass, with the pairs in place")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=100000)
    parser.add_argument("--runs", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    out = Path(args.out)

    places, members, pin_net, upper = def_sections(args.def_path)
    cells = read_mapped(args.mapped)
    shut = set()
    probed = set()
    near = defaultdict(set)
    group_of = {}
    for line in Path(args.access).read_text().splitlines():
        words = line.split()
        if words[0] == "near":
            near[words[1]].add(words[2].replace("\\", ""))
            continue
        if words[0] == "group":
            group_of[words[1].replace("\\", "")] = words[2]
            continue
        name, state = words
        probed.add(name.split("/")[0])
        if state == "shut":
            shut.add(name)
    print(f"bind: {len(cells)} mapped cells, {len(shut)} spare pins shut in")
    kinds = defaultdict(int)
    for kind, _ in cells.values():
        if kind not in USES:
            sys.exit(f"bind: FAIL, mapped cell kind {kind} is no spare kind")
        kinds[kind] += 1
    print("bind: mapped " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


    # Slots of the probed clusters whose pins the router can reach
    clusters = defaultdict(dict)
    for inst in sorted(probed):
        match = re.match(r"spare_(\d+)_(\w+?)_(\d+)$", inst)
        if not match:
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        clusters[cluster][(kind, index)] = inst
    for cluster in clusters:
        flop = f"spare_{cluster}_sdfrbpq_0"
        clusters[cluster][("sdfrbpq", 0)] = flop

    def slot_open(inst, pins):
        return all(f"{inst}/{pin}" not in shut for pin in pins if pin not in ("LOW", "HIGH"))

    def position(inst):
        _, x, y = places[inst]
        return x + 1.0, y + 1.9

    # Where the nearest clusters hold fewer NOR slots than the mapping asks,
    # build the rest as an OR on a multiplexer and an inverter
    nearest = sorted(clusters, key=lambda c: min(abs(position(i)[0] - 1500) + abs(position(i)[1] - 850)
                                                 for i in clusters[c].values()))[:args.clusters]
    def open_slots(kind, pins):
        return sum(1 for c in nearest for (k, _), inst in clusters[c].items() if k == kind and slot_open(inst, pins))
    nor_room = open_slots("nor2", ["A", "B", "Y"]) + open_slots("a21oi", ["A1", "A2", "B1", "Y"]) - kinds["a21oi"]
    deficit = max(0, kinds["nor2"] - nor_room)
    for name in sorted((n for n, (k, _) in cells.items() if k == "nor2"), reverse=True)[:deficit]:
        _, pins = cells[name]
        middle = f"{name.strip('_')}_or"
        cells[name] = ("or2", {"A": pins["A"], "B": pins["B"], "Y": middle})
        cells[f"{name}inv"] = ("inv", {"A": middle, "Y": pins["Y"]})
        print(f"bind: {name} built as an OR on a multiplexer and an inverter")

    # Taps: mapped port -> existing net and the pin that it moves from
    taps = {}
    for row in csv.reader(line for line in Path(args.taps).read_text().splitlines() if not line.startswith("#")):
        port, inst, pin = (field.strip() for field in row)
        net = pin_net.get((inst, pin))
        if net is None:
            sys.exit(f"bind: FAIL, tap {port}: no net on {inst}/{pin}")
        if net in upper and pin != "D":
            sys.exit(f"bind: FAIL, tap {port}: net {net} has wire on Metal5, which the change may not touch")
        taps[port] = (net, inst, pin)

    def under_own_wire(inst, pin_map, pins):
        """Whether a slot pin would take a tapped net whose wire passes over it"""
        for slot_pin, mapped_pin in pin_map.items():
            net = pins.get(mapped_pin)
            if net in taps and taps[net][2] != "D" and taps[net][0] in near[f"{inst}/{slot_pin}"]:
                return True
        return False

    # Registers: one spare flop each, D and Q as mapped ports
    registers = []
    for port, rtl in FLOPS:
        for bit in range(3):
            registers.append((f"{rtl}[{bit}]", f"{port}[{bit}]", f"{port}_next[{bit}]"))

    # Reset: the core reset leaf nets, those on the RESET_B pins of sequencer
    # and output unit registers, with room for one more load
    reset_nets = {}
    for (inst, pin), net in pin_net.items():
        if (pin == "RESET_B" and inst.startswith(("u_sequencer.", "u_output.")) and len(members[net]) - 1 < 8
                and net not in upper):
            reset_nets[net] = [places[i][1:] for i, p in members[net] if i in places and p == "RESET_B"]
    if not reset_nets:
        sys.exit("bind: FAIL, no core reset net with room for a load")

    # Every mapped net: its pins as (element, pin) and fixed points
    def net_key(net):
        return net if net.startswith("_") else f"port:{net}"

    elements = {name: kind for name, (kind, _) in cells.items()}
    for name, _, _ in registers:
        elements[name] = "sdfrbpq"
    nets = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            nets[net].append((name, pin))
    for name, q_port, d_port in registers:
        nets[q_port].append((name, "Q"))
        nets[d_port].append((name, "D"))

    def fixed_points(net):
        """Places of the frozen netlist that a mapped net reaches"""
        base = re.sub(r"\[\d+\]$", "", net)
        if net in taps:
            existing, inst, pin = taps[net]
            if pin == "D":
                driver = [i for i, p in members[existing] if p in ("X", "Y", "Q")]
                return [position(i) for i in driver if i in places]
            return [position(i) for i, _ in members[existing] if i in places]
        if base == "stream_next_patched":
            bit = int(net[net.index("[") + 1:-1])
            return [position(taps[f"stream_next[{bit}]"][1])]
        return []

    # Annealing of element -> (cluster, slot kind, index, use)
    order = sorted(clusters, key=lambda c: min(abs(position(i)[0] - 1500) + abs(position(i)[1] - 850)
                                               for i in clusters[c].values()))

    # The new registers join the clock group of the sequencer and output unit
    home = {group for name, group in group_of.items() if name.startswith(("u_sequencer.", "u_output."))}
    if len(home) != 1:
        sys.exit(f"bind: FAIL, the sequencer and output unit registers lie in groups {sorted(home)}")
    home = home.pop()
    print(f"bind: new registers go to spare flops of clock group {home}")

    def options(element, cluster):
        kind = elements[element]
        if kind == "sdfrbpq":
            inst = clusters[cluster].get(("sdfrbpq", 0))
            if inst and group_of.get(inst) == home and slot_open(inst, ["D", "RESET_B"]):
                yield ("sdfrbpq", 0, {"D": "D", "Q": "Q"})
            return
        pins = cells[element][1]
        for slot_kind, pin_map in USES[kind]:
            for index in range(SLOTS[slot_kind]):
                inst = clusters[cluster].get((slot_kind, index))
                if inst and slot_open(inst, pin_map) and not under_own_wire(inst, pin_map, pins):
                    yield (slot_kind, index, pin_map)

    def point(element, assignment):
        cluster, slot_kind, index, _ = assignment[element]
        return position(clusters[cluster][(slot_kind, index)])

    fixed = {net: fixed_points(net) for net in nets}

    def net_cost(net, assignment):
        points = [point(e, assignment) for e, _ in nets[net]]
        if fixed[net] and points:
            # A tapped net is reached at its pin nearest the new loads
            cx = sum(p[0] for p in points) / len(points)
            cy = sum(p[1] for p in points) / len(points)
            points.append(min(fixed[net], key=lambda p: abs(p[0] - cx) + abs(p[1] - cy)))
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def net_weight(net, assignment):
        # Long nets weigh more: they set the slew and the delay of a spare's
        # weak drive
        span = net_cost(net, assignment)
        return span + 3.0 * max(0.0, span - args.repeater_um / 1.5)

    # Timing estimate at the slow corner: each cell adds its intrinsic delay
    # and its drive resistance times the load of its output net, from the
    # frozen arrival and required times of the taps and spare flops
    arrival_in = {}
    required_out = {}
    register_times = {}
    tap_slack = {}
    for line in Path(args.timing).read_text().splitlines():
        words = line.split()
        if words[0] == "arrival":
            arrival_in[words[1]] = float(words[2])
        elif words[0] == "required":
            required_out[f"stream_next_patched[{words[1][words[1].index('[') + 1:-1]}]"] = float(words[2])
        elif words[0] == "register":
            register_times[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "slack":
            tap_slack[words[1].replace("\\", "")] = float(words[2])
    driver_of = {}
    for name, (kind, pins) in cells.items():
        out_pin = "X" if "X" in pins else "Y"
        driver_of[pins[out_pin]] = name
    topo = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for pin, net in cells[name][1].items():
            if pin not in ("X", "Y") and net in driver_of:
                visit(driver_of[net])
        topo.append(name)

    for name in cells:
        visit(name)
    q_register = {q: name for name, q, _ in registers}
    d_register = {d: name for name, _, d in registers}

    def load(net, assignment):
        return WIRE_PF_PER_UM * net_cost(net, assignment) + PIN_PF * len(nets[net])

    def timing_penalty(assignment, report=False):
        arrival = {}
        for net in nets:
            if net in arrival_in:
                arrival[net] = arrival_in[net] + TAP_NS_PER_PF * WIRE_PF_PER_UM * net_cost(net, assignment)
            elif net in q_register:
                inst = clusters[assignment[q_register[net]][0]][("sdfrbpq", 0)]
                arrival[net] = register_times[inst][0] + TAP_NS_PER_PF * load(net, assignment)
        for name in topo:
            kind, pins = cells[name]
            out_pin = "X" if "X" in pins else "Y"
            start = max(arrival.get(net, 0.0) for pin, net in pins.items() if pin != out_pin)
            intrinsic, resistance = DELAY[kind]
            arrival[pins[out_pin]] = start + intrinsic + resistance * load(pins[out_pin], assignment)
        penalty = 0.0
        worst = 1e9

        # A branch slows the frozen paths through its tapped net
        for net in nets:
            if net in taps and taps[net][2] != "D":
                slack = tap_slack[taps[net][0]] - TAP_NS_PER_PF * load(net, assignment)
                worst = min(worst, slack)
                penalty += max(0.0, TIMING_MARGIN_NS - slack)
                if report:
                    print(f"bind: estimated slack {slack:.2f} ns on the frozen paths through {net}")
        for net in nets:
            if net in required_out:
                required = required_out[net]
            elif net in d_register:
                inst = clusters[assignment[d_register[net]][0]][("sdfrbpq", 0)]
                required = register_times[inst][1]
            else:
                continue
            slack = required - arrival[net]
            worst = min(worst, slack)
            penalty += max(0.0, TIMING_MARGIN_NS - slack)
            if report:
                print(f"bind: estimated slack {slack:.2f} ns at {net}")
        return penalty, worst

    element_nets = defaultdict(set)
    for net, pins in nets.items():
        for element, _ in pins:
            element_nets[element].add(net)

    def total(assignment):
        return sum(net_cost(net, assignment) for net in nets)

    def full_cost(assignment):
        return sum(net_weight(net, assignment) for net in nets) + TIMING_WEIGHT * timing_penalty(assignment)[0]

    # Greedy start: registers first, then the cells beside the stream
    # registers, each in the free slot nearest the frozen pins it reaches
    assignment = {}
    used = set()
    rank = {"a21oi": 0, "mux2": 1, "or2": 1, "nand2": 2, "nor2": 3, "inv": 4}

    def anchor(element):
        # Centroid of the frozen pins and of the placed spares that the
        # element's nets reach
        points = [p for net in element_nets[element] for p in fixed[net]]
        for net in element_nets[element]:
            for other, _ in nets[net]:
                if other != element and other in assignment:
                    points.append(point(other, assignment))
        if not points:
            return None
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def stream_cell(element):
        return any(re.sub(r"\[\d+\]$", "", net) in ("stream_next", "stream_next_patched") for net in element_nets[element])

    names = [name for name, _, _ in registers] + sorted(cells, key=lambda c: (not stream_cell(c), rank[cells[c][0]], c))

    # Place the stream cells, then the rest from the inputs on, so that each
    # lands near what drives it; the registers go last, near their logic
    placing = [c for c in topo if stream_cell(c)] + [c for c in topo if not stream_cell(c)]
    placing += [name for name, _, _ in registers]
    for element in placing:
        target_point = anchor(element) or (1500.0, 850.0)
        best = None
        for cluster in order[:args.clusters]:
            for slot_kind, index, pin_map in options(element, cluster):
                if (cluster, slot_kind, index) in used:
                    continue
                x, y = position(clusters[cluster][(slot_kind, index)])
                distance = abs(x - target_point[0]) + abs(y - target_point[1])
                if (elements[element] != "sdfrbpq" and not stream_cell(element)
                        and slot_kind != USES[elements[element]][0][0]):
                    # Keep the scarce kinds for the cells that need them
                    distance += 150.0
                if best is None or distance < best[0]:
                    best = (distance, (cluster, slot_kind, index, pin_map))
        if best is None:
            sys.exit(f"bind: FAIL, no free spare for {element} ({elements[element]}) in {args.clusters} clusters")
        assignment[element] = best[1]
        used.add(best[1][:3])

    cost = total(assignment)
    print(f"bind: greedy start, {cost:.0f} um of estimated wire, "
          f"estimated worst slack {timing_penalty(assignment)[1]:.2f} ns")
    start = dict(assignment)
    allowed = order[:max(args.clusters + 2, len(order))]

    # The stream register's OR cells stay beside it, where the greedy start put
    # them; the annealing moves the rest around them
    movable = [name for name in names if not stream_cell(name)]

    def anneal(seed):
        rng = random.Random(seed)
        assignment = dict(start)
        current = full_cost(assignment)
        temperature = 200.0
        for step in range(args.steps):
            element = rng.choice(movable)
            old = assignment[element]
            clusters_used = {a[0] for a in assignment.values()}
            cluster = rng.choice(allowed)
            if cluster not in clusters_used and len(clusters_used) >= args.clusters:
                continue
            choices = list(options(element, cluster))
            if not choices:
                continue
            slot_kind, index, pin_map = rng.choice(choices)
            key = (cluster, slot_kind, index)
            other = next((e for e, a in assignment.items() if (a[0], a[1], a[2]) == key), None)
            if other == element or (other is not None and stream_cell(other)):
                continue
            if other is not None:
                # Swap, if the other element can use the freed slot
                fits = [o for o in options(other, old[0]) if (o[0], o[1]) == (old[1], old[2])]
                if not fits:
                    continue
            saved = {element: old}
            assignment[element] = (cluster, slot_kind, index, pin_map)
            if other is not None:
                saved[other] = assignment[other]
                assignment[other] = (old[0], old[1], old[2], fits[0][2])
            after = full_cost(assignment)
            if after > current and rng.random() >= math.exp((current - after) / temperature):
                assignment.update(saved)
            else:
                current = after
            temperature = max(1.0, temperature * (1.0 - 10.0 / args.steps))
        return current, assignment

    # Anneal from several seeds and keep the cheapest result
    global ANNEAL
    ANNEAL = anneal
    seeds = list(range(args.seed, args.seed + args.runs))
    with multiprocessing.get_context("fork").Pool(min(args.runs, 8)) as pool:
        results = pool.map(run_anneal, seeds)
    for seed, result in zip(seeds, results):
        print(f"bind: annealing seed {seed}, cost {result[0]:.0f}, "
              f"estimated worst slack {timing_penalty(result[1])[1]:.2f} ns")
    assignment = min(results, key=lambda r: r[0])[1]
    cost = total(assignment)
    used_clusters = sorted({a[0] for a in assignment.values()})
    print(f"bind: annealed, {cost:.0f} um of estimated wire over clusters {used_clusters}")

    # A net that spans more than the bound gets an inverter pair: on a tapped
    # branch the frozen driver then sees one inverter's input, and on a new
    # net the pair splits the wire that a spare's weak drive would carry
    # alone. The binding starts again with the pairs in the netlist, and the
    # annealing puts each pair on its net's way.
    if args.repeaters and not args.no_repeaters:
        long_nets = [net for net in nets if net_cost(net, assignment) > args.pair_um
                     and not (net in taps and taps[net][2] == "D")]
        if long_nets:
            # The loads more than half the net's reach away from its driver
            # (for a tapped net, the frozen pin nearest the new loads) go
            # behind the pair, so that the pair splits the wire on its way
            far = {}
            for net in long_nets:
                loads = [(e, pin) for e, pin in nets[net] if e in cells and pin not in ("X", "Y")]
                drivers = [point(e, assignment) for e, pin in nets[net] if pin in ("X", "Y", "Q")]
                if not drivers and fixed[net] and loads:
                    cx = sum(point(e, assignment)[0] for e, _ in loads) / len(loads)
                    cy = sum(point(e, assignment)[1] for e, _ in loads) / len(loads)
                    drivers = [min(fixed[net], key=lambda p: abs(p[0] - cx) + abs(p[1] - cy))]
                if not drivers or len(loads) < 2:
                    continue
                dx, dy = drivers[0]
                reach = {load: abs(point(load[0], assignment)[0] - dx) + abs(point(load[0], assignment)[1] - dy)
                         for load in loads}
                chosen = {load for load, distance in reach.items() if distance > 0.5 * max(reach.values())}
                if chosen and len(chosen) < len(loads):
                    far[net] = chosen
                    print(f"bind: {net}: {len(chosen)} of {len(loads)} loads go behind its pair")
            repeated = out / "logic_repeated.v"
            write_repeated(args.mapped, long_nets, repeated, far)
            print(f"bind: {len(long_nets)} nets span over {args.pair_um:.0f} um and get an inverter pair: "
                  + ", ".join(sorted(long_nets)))
            argv = list(argv if argv is not None else sys.argv[1:])
            index = argv.index("--mapped")
            argv[index + 1] = str(repeated)
            return main(argv + ["--no-repeaters"])
    penalty, worst = timing_penalty(assignment, report=True)
    print(f"bind: estimated worst slack {worst:.2f} ns")

    # Connections of each bound spare pin, with new nets named after the mapped ones
    def target(net):
        if net in taps:
            return taps[net][0], "tapped" if taps[net][2] != "D" else "moved"
        if net.startswith("_"):
            return f"eco_status_{net.strip('_')}", "new"
        base = net.replace("[", "_").replace("]", "")
        return f"eco_{base}", "new"

    connections = []
    changed = {}
    for element in names:
        cluster, slot_kind, index, pin_map = assignment[element]
        inst = clusters[cluster][(slot_kind, index)]
        if slot_kind == "sdfrbpq":
            q_port = next(q for name, q, _ in registers if name == element)
            d_port = next(d for name, _, d in registers if name == element)
            d_net, _ = target(d_port)
            connections.append((inst, "D", d_net))
            changed[d_net] = "new"
            spare_q = pin_net[(inst, "Q")]
            changed[spare_q] = "tapped"
            x, y = position(inst)
            def reset_reach(net):
                return min(abs(px - x) + abs(py - y) for px, py in reset_nets[net])
            roomy = [n for n in reset_nets
                     if tap_slack.get(n, 0.0) - TAP_NS_PER_PF * (WIRE_PF_PER_UM * reset_reach(n) + PIN_PF) >= TIMING_MARGIN_NS]
            if not roomy:
                sys.exit(f"bind: FAIL, no core reset net with room in slack for {element}")
            reset = min(roomy, key=reset_reach)
            connections.append((inst, "RESET_B", reset))
            changed[reset] = "tapped"
            reset_nets[reset].append((x, y))
            if len(reset_nets[reset]) >= 8:
                del reset_nets[reset]
            continue
        kind, pins = cells[element]
        for slot_pin, mapped_pin in pin_map.items():
            if mapped_pin == "LOW":
                continue
            if mapped_pin == "HIGH":
                connections.append((inst, slot_pin, f"spare_{cluster}_high"))
                continue
            net = pins[mapped_pin]
            base = re.sub(r"\[\d+\]$", "", net)
            if base in ("first_satisfied", "captured_first_satisfied"):
                register = next(name for name, q, _ in registers if q == net)
                a = assignment[register]
                existing = pin_net[(clusters[a[0]][("sdfrbpq", 0)], "Q")]
                connections.append((inst, slot_pin, existing))
                changed[existing] = "tapped"
                continue
            name, how = target(net)
            connections.append((inst, slot_pin, name))
            changed[name] = "tapped" if how == "tapped" else ("rerouted" if how == "moved" else "new")
        tie = f"spare_{cluster}_low"
        changed[tie] = "rerouted"
    for cluster in used_clusters:
        for tie in (f"spare_{cluster}_low", f"spare_{cluster}_high"):
            if tie in members:
                changed[tie] = "rerouted"

    # Tie the frozen inputs that the change holds constant to the nearest used
    # cluster's tie cell. Their old nets lose a load and are routed anew.
    for row in csv.reader(line for line in Path(args.rewires).read_text().splitlines() if not line.startswith("#")):
        inst, pin, level = (field.strip() for field in row)
        old = pin_net.get((inst, pin))
        if old is None:
            sys.exit(f"bind: FAIL, no net on {inst}/{pin}")
        x, y = position(inst)
        cluster = min(used_clusters, key=lambda c: abs(position(f"spare_{c}_sdfrbpq_0")[0] - x)
                      + abs(position(f"spare_{c}_sdfrbpq_0")[1] - y))
        tie = f"spare_{cluster}_{'high' if level == '1' else 'low'}"
        connections.append((inst, pin, tie))
        changed[old] = "rerouted"
        changed[tie] = "rerouted"
        print(f"bind: {inst}/{pin} leaves {old} for {tie}")

    # No rerouted net may have wire on Metal5 or above, which stay frozen
    for net, how in changed.items():
        if how == "rerouted" and net in upper:
            sys.exit(f"bind: FAIL, net {net} would be routed anew but has wire on Metal5 or above")

    # The patched stream bits drive the output register's D, whose old net
    # now ends at the logic
    for bit in range(4):
        _, inst, pin = taps[f"stream_next[{bit}]"]
        connections.append((inst, pin, f"eco_stream_next_patched_{bit}"))

    # Binding record
    with open(out / "binding.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "kind", "spare", "used_as", "cluster", "x_um", "y_um"])
        for element in names:
            cluster, slot_kind, index, pin_map = assignment[element]
            inst = clusters[cluster][(slot_kind, index)]
            _, x, y = places[inst]
            writer.writerow([element, elements[element], inst, slot_kind, cluster, f"{x:.2f}", f"{y:.2f}"])
    with open(out / "connections.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "pin", "net"])
        writer.writerows(connections)
    with open(out / "changed_nets.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "change"])
        for net, how in sorted(changed.items()):
            writer.writerow([net, how])

    # Estimate of each net of the status logic before routing: span of its
    # pins, load and output transition at the slow corner, from the delay
    # model above (2.2 times the drive resistance times the load)
    with open(out / "net_estimates.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["logic_net", "net", "span_um", "load_pf", "transition_ns"])
        for net in sorted(nets):
            driver = driver_of.get(net)
            if driver is not None:
                resistance = DELAY[cells[driver][0]][1]
            elif net in taps or net in q_register:
                resistance = TAP_NS_PER_PF
            else:
                continue
            name = target(net)[0] if net in taps or net.startswith("_") or net not in q_register else net
            writer.writerow([net, name, f"{net_cost(net, assignment):.0f}", f"{load(net, assignment):.4f}",
                             f"{2.2 * resistance * load(net, assignment):.3f}"])
    counts = defaultdict(int)
    for how in changed.values():
        counts[how] += 1
    kinds_used = defaultdict(int)
    for element in names:
        kinds_used[assignment[element][1]] += 1
    print(f"bind: {len(names)} spares in {len(used_clusters)} clusters: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds_used.items())))
    print(f"bind: {len(changed)} nets change: " + ", ".join(f"{count} {how}" for how, count in sorted(counts.items())))
    long_nets = [net for net in nets if net_cost(net, assignment) > args.repeater_um]
    for net in long_nets:
        print(f"bind: {net} spans {net_cost(net, assignment):.0f} um, over {args.repeater_um:.0f} um")
    print(f"bind: nets_rerouted bound {len(changed)}")


if __name__ == "__main__":
    main()
