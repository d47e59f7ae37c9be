#!/usr/bin/env python3
"""Clock gating share of the registers in a netlist"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


# Liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.register = None
        self.register_clock = None
        self.gate_clock = None
        self.gate_output = None
        self.clock_gate = False
        self.memory = False

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "output"}

    def kind(self):
        """clock_gate, flop, latch, macro, constant, buffer, inverter, mux or logic"""
        if self.clock_gate:
            return "clock_gate"
        if self.register:
            return self.register
        if self.memory:
            return "macro"
        outputs = self.outputs()
        if len(outputs) == 1:
            function = plain_function(self.functions.get(next(iter(outputs)), ""))
            inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
            if not inputs and function in ("0", "1"):
                return "constant"
            if len(inputs) == 1 and function == inputs[0]:
                return "buffer"
            if len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
            if mux_inputs(function):
                return "mux"
        return "logic"


def plain_function(function):
    """A Liberty function without blanks or brackets around a single pin"""
    function = function.replace(" ", "")
    while True:
        simpler = re.sub(r"\((!?\w+)\)", r"\1", function)
        if simpler == function:
            return function
        function = simpler


def mux_inputs(function):
    """Select, input at select low and input at select high of a two-input multiplexer"""
    match = re.fullmatch(r"\(!(\w+)\*(\w+)\)\+\(\1\*(\w+)\)", function)
    return match.groups() if match else None


HEADER = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_liberty(path, cells):
    """Add the cells of one Liberty file: pin directions, functions and register kinds"""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise ReportError(f"cannot read Liberty {path}: {error}") from None
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    cell = None
    found = 0
    for line in text.splitlines():
        header = HEADER.match(line)
        if header:
            group, name = header.groups()
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = LibertyCell(name)
                found += 1
            elif cell and group in ("ff", "ff_bank"):
                cell.register = "flop"
            elif cell and group in ("latch", "latch_bank") and not cell.clock_gate:
                cell.register = "latch"
            elif cell and group == "memory":
                cell.memory = True
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell and stack:
                key, value = attribute.groups()
                group, name = stack[-1]
                pin_group = group in ("pin", "bus")
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                    cell.register = None
                elif key == "direction" and pin_group:
                    cell.directions[re.sub(r"\[.*", "", name)] = value
                elif key == "function" and pin_group:
                    cell.functions[name] = value
                elif key == "clock" and value == "true" and pin_group:
                    cell.clock_pins.add(name)
                elif key == "clock_gate_clock_pin" and value == "true" and pin_group:
                    cell.gate_clock = name
                elif key == "clock_gate_out_pin" and value == "true" and pin_group:
                    cell.gate_output = name
                elif key in ("clocked_on", "enable") and group in ("ff", "latch") and not cell.clock_gate:
                    cell.register_clock = re.sub(r"[!'()\s]", "", value)
        depth_change = line.count("{") - line.count("}") - (1 if header else 0)
        for _ in range(-depth_change):
            if stack:
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
    if found == 0:
        raise ReportError(f"no cell in Liberty {path}")


# Netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|"
                   r"([A-Za-z_][\w$]*)|([()\[\]{}.,;:=#])", re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ReportError(f"cannot read the netlist near '{text[position:position + 40]}'")
        position = match.end()
        escaped, number, name, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif number:
            yield ("number", number)
        elif name:
            yield ("name", name)
        elif symbol:
            yield ("symbol", symbol)
    if position != len(text):
        raise ReportError(f"cannot read the netlist near '{text[position:position + 40]}'")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        try:
            text = self.path.read_text(errors="replace")
        except OSError as error:
            raise ReportError(f"cannot read the netlist {path}: {error}") from None
        self.stream = list(tokens(text))
        self.position = 0
        self.parse()

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ReportError(f"{self.path}: no endmodule, the netlist is cut short")
        if value is not None and token[1] != value:
            raise ReportError(f"{self.path}: expected '{value}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("module")
        self.top = self.take()
        if self.peek()[1] == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            kind, word = self.peek()
            if kind == "end":
                raise ReportError(f"{self.path}: no endmodule, the netlist is cut short")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                raise ReportError(f"{self.path}: assign statements are not read")
            elif kind == "name":
                self.instance()
            else:
                raise ReportError(f"{self.path}: unexpected '{word}'")
        if not self.instances:
            raise ReportError(f"{self.path}: no instances in module {self.top}")

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def expression(self):
        """Net bits of a connection, most significant first"""
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if word == ")":
            return []
        if kind == "number":
            self.take()
            return ["<constant>"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self):
        master = self.take()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise ReportError(f"{self.path}: instance {name} twice")
        self.instances[name] = (master, pins)


# Clock tracing

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.memo = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ReportError(f"cell {master} of {name} is in no Liberty file")
            for pin, bits in pins.items():
                if cell.directions.get(pin) != "output":
                    continue
                width = len(bits)
                for index, net in enumerate(bits):
                    bit_pin = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if net != "<constant>":
                        self.drivers[net] = (name, bit_pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                if port in netlist.ranges:
                    high, low = netlist.ranges[port]
                    for index in range(min(high, low), max(high, low) + 1):
                        self.drivers[f"{port}[{index}]"] = ("<port>", f"{port}[{index}]")
                else:
                    self.drivers[port] = ("<port>", port)

    def input_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise ReportError(f"pin {instance}/{pin} has {len(bits)} nets")
        return bits[0]

    def is_constant(self, bits):
        """Whether a pin is unconnected or tied"""
        if not bits or bits == ["<constant>"]:
            return True
        driver = self.drivers.get(bits[0])
        return driver is not None and driver[0] != "<port>" and \
            self.cells[self.netlist.instances[driver[0]][0]].kind() == "constant"

    def source(self, net, owner):
        """Root port, clock gates and multiplexers on the functional clock of a net"""
        path = []
        gates = []
        muxes = []
        root = None
        while root is None:
            if net in self.memo:
                root, more_gates, more_muxes = self.memo[net]
                gates.extend(more_gates)
                muxes.extend(more_muxes)
                break
            path.append((net, len(gates), len(muxes)))
            if len(path) > 200:
                raise ReportError(f"clock of {owner} runs through more than 200 cells")
            if net == "<constant>":
                raise ReportError(f"clock of {owner} is tied to a constant")
            if net not in self.drivers:
                raise ReportError(f"clock of {owner} reaches the undriven net {net}")
            instance, pin = self.drivers[net]
            if instance == "<port>":
                root = pin
                break
            master = self.netlist.instances[instance][0]
            cell = self.cells[master]
            kind = cell.kind()
            if kind in ("buffer", "inverter"):
                inputs = [name for name, direction in cell.directions.items() if direction == "input"]
                net = self.input_net(instance, inputs[0])
            elif kind == "clock_gate" and pin == cell.gate_output:
                gates.append(instance)
                net = self.input_net(instance, cell.gate_clock)
            elif kind == "mux":
                select, low, _ = mux_inputs(plain_function(cell.functions[pin]))
                select_root = self.data_root(self.input_net(instance, select), instance)
                if select_root != "test_mode":
                    raise ReportError(f"clock multiplexer {instance} on the clock of {owner} is selected by "
                                      f"{select_root}, not test_mode")
                muxes.append(instance)
                net = self.input_net(instance, low)
            else:
                raise ReportError(f"clock of {owner} stops at {instance}/{pin} ({master})")
        for step, gate_count, mux_count in path:
            self.memo[step] = (root, gates[gate_count:], muxes[mux_count:])
        return root, gates, muxes

    def data_root(self, net, owner):
        """Port behind a net, through buffers and even inverters only"""
        inverted = False
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "<port>":
                return pin if not inverted else f"!{pin}"
            cell = self.cells[self.netlist.instances[instance][0]]
            kind = cell.kind()
            if kind not in ("buffer", "inverter"):
                return f"{instance} ({cell.name})"
            inverted ^= kind == "inverter"
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            net = self.input_net(instance, inputs[0])
        return None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of the top")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--table", help="write each register, its unit and its gates here")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        print(f"clock gating: {len(cells)} Liberty cells from {len(arguments.liberty)} files", flush=True)
        netlist = Netlist(arguments.netlist)
        print(f"clock gating: {len(netlist.instances)} instances in {netlist.top} of {arguments.netlist}", flush=True)
        tracer = Tracer(netlist, cells)

        gate_cells = sorted({master for master, _ in netlist.instances.values()
                             if cells[master].kind() == "clock_gate"})
        if not gate_cells:
            raise ReportError(f"no clock gate cell in {arguments.netlist}; the RTL instantiates them")
        print(f"clock gating: gate cells {', '.join(gate_cells)}", flush=True)

        rows = []
        for name, (master, pins) in sorted(netlist.instances.items()):
            cell = cells[master]
            kind = cell.kind()
            if kind in ("flop", "latch"):
                clock_pins = [cell.register_clock]
            elif kind == "macro":
                clock_pins = sorted(pin for pin in cell.clock_pins if not tracer.is_constant(pins.get(pin)))
            else:
                continue
            if not clock_pins or None in clock_pins:
                raise ReportError(f"no clock pin found for {name} ({master})")
            for pin in clock_pins:
                root, gates, muxes = tracer.source(tracer.input_net(name, pin), f"{name}/{pin}")
                rows.append((name, pin, kind, unit_of(name), root, gates, muxes))
    except ReportError as error:
        print(f"CLOCK GATING FAIL: {error}")
        sys.exit(1)

    # Share per unit
    totals = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    for name, pin, kind, unit, root, gates, muxes in rows:
        entry = totals[kind][unit]
        entry[0] += 1
        entry[1] += bool(gates)
    flops = totals["flop"]
    if not flops:
        print("CLOCK GATING FAIL: no flip-flops in the netlist")
        sys.exit(1)
    line = "-" * 48
    print(line)
    print(f"{'Unit':<16} {'Flops':>8} {'Gated':>8} {'Share':>9}")
    print(line)
    all_flops = all_gated = 0
    for unit in sorted(flops):
        count, gated = flops[unit]
        all_flops += count
        all_gated += gated
        print(f"{unit:<16} {count:>8} {gated:>8} {100 * gated / count:>8.1f}%")
    print(line)
    print(f"{'Total':<16} {all_flops:>8} {all_gated:>8} {100 * all_gated / all_flops:>8.1f}%")
    print(line)
    for kind, title in (("latch", "latches"), ("macro", "macro clock pins")):
        count = sum(entry[0] for entry in totals[kind].values())
        gated = sum(entry[1] for entry in totals[kind].values())
        units = ", ".join(f"{unit} {entry[0]}" for unit, entry in sorted(totals[kind].items()))
        print(f"clock gating: {title} {count}, {gated} gated ({units or 'none'})")

    # Registers behind each gate and the clock roots
    behind = defaultdict(int)
    roots = defaultdict(int)
    for name, pin, kind, unit, root, gates, muxes in rows:
        for gate in gates:
            behind[gate] += 1
        roots[(root, muxes[-1] if muxes else "no multiplexer")] += 1
    for gate in sorted(behind):
        print(f"clock gating: gate {gate} drives {behind[gate]} clock pins")
    unused = sorted(name for name, (master, _) in netlist.instances.items()
                    if cells[master].kind() == "clock_gate" and name not in behind)
    if unused:
        print(f"clock gating: {len(unused)} gates drive no register, such as {unused[0]}")
    for (root, mux), count in sorted(roots.items()):
        print(f"clock gating: {count} clock pins from {root} through {mux}")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("register\tpin\tkind\tunit\troot\tgates\tmultiplexers\n")
            for name, pin, kind, unit, root, gates, muxes in rows:
                handle.write(f"{name}\t{pin}\t{kind}\t{unit}\t{root}\t{','.join(gates)}\t{','.join(muxes)}\n")
        print(f"clock gating: table in {arguments.table}")
    print(f"clock gating: {all_gated} of {all_flops} flip-flops ({100 * all_gated / all_flops:.1f}%) behind a clock gate")


if __name__ == "__main__":
    main()
