#!/usr/bin/env python3
"""Clock subtree below each clock gate of a flat netlist"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STATEMENT = re.compile(r"((?:\\\S+\s|[^;\\])*);")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*$", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_liberty(paths):
    """Pin directions, clock pins and output functions of every cell"""
    cells = {}
    cell = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = cells.setdefault(found.group(1), {"direction": {}, "function": {}, "clock": set()})
                pin = None
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
            if found and cell is not None:
                pin = found.group(1)
                continue
            if cell is None or pin is None:
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if found:
                cell["direction"].setdefault(pin, found.group(1))
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found:
                cell["function"].setdefault(pin, found.group(1))
                continue
            if re.match(r'\s*clock\s*:\s*"?true', line):
                cell["clock"].add(pin)
    if not cells:
        raise TraceError(f"no cells in {' '.join(paths)}")
    return cells


def repeater(view):
    """Input and output pin of a buffer or inverter, else None"""
    inputs = [pin for pin, direction in view["direction"].items() if direction == "input"]
    outputs = [pin for pin, direction in view["direction"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", view["function"].get(outputs[0], ""))
    if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
        return inputs[0], outputs[0]
    return None


def read_netlist(path):
    """Instances as name: (cell, {pin: net}), and the nets joined by assign statements"""
    text = Path(path).read_text()
    start = text.find("module ")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        raise TraceError(f"{path} holds no module")
    body = text[start:end]
    statements = STATEMENT.findall(body)
    if body[sum(len(item) + 1 for item in statements):].strip():
        raise TraceError(f"{path}: text after the last statement of the module")
    if len(re.findall(r"^\s*module\s", body[1:], re.M)):
        raise TraceError(f"{path} holds more than one module, the netlist must be flat")
    instances = {}
    aliases = []
    for statement in statements[1:]:
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word in DECLARATIONS:
            continue
        found = ASSIGN.match(statement)
        if found:
            aliases.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise TraceError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, ports = found.group(1), net_name(found.group(2)), found.group(3)
        pins = {}
        connections = CONNECTION.findall(ports.strip())
        if len(connections) != len(re.findall(r"\.\w+\s*\(", ports)):
            raise TraceError(f"{path}: unparsed connections of {name}")
        for pin, value in connections:
            value = value.strip()
            if value.startswith("{"):
                items = [item.strip() for item in value.strip("{}").split(",")]
                for index, item in enumerate(reversed(items)):
                    pins[f"{pin}[{index}]"] = net_name(item)
            elif value:
                pins[pin] = net_name(value)
        instances[name] = (cell, pins)
    if not instances:
        raise TraceError(f"{path} holds no instances")
    return instances, aliases


def trace(instances, aliases, views, gate_cell, gate_pin):
    """Rows (gate, instance, cell) of each gate's subtree, and the sinks of each gate"""
    if gate_cell not in views:
        raise TraceError(f"no view of the clock gate cell {gate_cell}")
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        view = views.get(cell)
        for pin, net in pins.items():
            direction = view["direction"].get(pin.split("[")[0]) if view else None
            if direction != "output":
                loads[find(net)].append((name, pin))

    gates = sorted(name for name, (cell, _) in instances.items() if cell == gate_cell)
    if not gates:
        raise TraceError(f"the netlist holds no clock gate {gate_cell}")
    rows, sinks, owner = [], {}, {}
    for gate in gates:
        net = instances[gate][1].get(gate_pin)
        if net is None:
            raise TraceError(f"clock gate {gate} has no net on its {gate_pin} pin")
        if not loads.get(find(net)):
            raise TraceError(f"clock gate {gate} drives nothing on {net}")
        rows.append((gate, gate, gate_cell))
        found = Counter()
        pending = [(net, gate)]
        while pending:
            net, driver = pending.pop()
            for name, pin in loads[find(net)]:
                cell = instances[name][0]
                view = views.get(cell)
                if view is None:
                    raise TraceError(f"{name} ({cell}) on the subtree of {gate} has no Liberty view")
                pins = repeater(view)
                if pins and pin == pins[0]:
                    if name in owner:
                        raise TraceError(f"{name} lies below both {owner[name]} and {gate}")
                    owner[name] = gate
                    rows.append((gate, name, cell))
                    output = instances[name][1].get(pins[1])
                    if output is None or not loads.get(find(output)):
                        raise TraceError(f"{name} ({cell}) below {gate} drives nothing")
                    pending.append((output, name))
                else:
                    found["clock pin" if pin in view["clock"] else "other pin"] += 1
        if not found["clock pin"]:
            raise TraceError(f"the subtree of {gate} reaches no clock pin")
        sinks[gate] = found
    return rows, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--gate-pin", required=True, help="gated clock output of the gate cell")
    parser.add_argument("--out", required=True, help="subtree rows: gate, signal, instance, cell")
    args = parser.parse_args()

    try:
        views = read_liberty(args.liberty)
        instances, aliases = read_netlist(args.netlist)
        print(f"clock subtrees: {len(instances)} instances in {args.netlist}", flush=True)
        rows, sinks = trace(instances, aliases, views, args.gate_cell, args.gate_pin)
    except (TraceError, OSError) as error:
        print(f"clock subtrees: FAILED, {error}", file=sys.stderr)
        return 1

    # Write the rows, naming each gate's clock signal in the value dump
    lines = ["gate\tsignal\tinstance\tcell"]
    lines += [f"{gate}\t{gate}.{args.gate_pin}\t{name}\t{cell}" for gate, name, cell in rows]
    partial = Path(args.out + ".part")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(args.out)

    cells = Counter(gate for gate, _, _ in rows)
    for gate, found in sinks.items():
        other = f", {found['other pin']} other pins" if found["other pin"] else ""
        print(f"clock subtrees: {gate}: {cells[gate] - 1} buffers and inverters, "
              f"{found['clock pin']} clock pins{other}")
    print(f"clock subtrees: {len(sinks)} gates, {len(rows)} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
