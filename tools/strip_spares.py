#!/usr/bin/env python3
"""Copy a flat netlist without its spare cells, after checking what they drive"""

import argparse
import fnmatch
import re
import sys

# Cells that may carry the scan path from a spare flop to the next scan input
PATH_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_INPUTS = {"SCD"}
LOCKUP = ("scan_lockup_*", "D")
SCAN_OUT_DRIVER = ("scan_out_driver_*", "A")


def liberty_outputs(paths):
    """Output pins of each library cell"""
    outputs = {}
    cell = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def statements(text, top):
    """Start, end and text of each statement in the body of the top module"""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b[^;]*;", text)
    if not header:
        sys.exit(f"strip_spares: module {top} not found")
    end = text.index("endmodule", header.end())
    position = header.end()
    while position < end:
        stop = position
        while stop < end and text[stop] != ";":
            if text[stop] == "\\":
                while stop < end and not text[stop].isspace():
                    stop += 1
            else:
                stop += 1
        yield position, stop + 1, text[position:stop]
        position = stop + 1


NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+" + NAME + r"\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*([\w$]+)\s*\(\s*(" + r"\\\S+\s|[^()]*?" + r")\s*\)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_instances(text, top):
    """Each instance as (start, end, cell, name, {pin: net}), and the top's ports"""
    found = []
    ports = set()
    for start, end, statement in statements(text, top):
        words = statement.split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            if words[0] in ("input", "output", "inout"):
                body = re.sub(r"\[[^\]]*\]", " ", statement.split(None, 1)[1])
                ports.update(plain(name) for name in body.replace(",", " ").split())
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"strip_spares: cannot read the statement '{statement.strip()[:80]}'")
        raw = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net.strip()}
        pins = {pin: nets(connection) for pin, connection in raw.items()}
        found.append((start, end, match.group(1), plain(match.group(2)), pins, raw))
    return found, ports


def nets(connection):
    """Nets of a pin connection, a single net or a concatenation"""
    if not connection.startswith("{"):
        return [plain(connection)]
    return [plain(net) for net in re.findall(r"\\\S+\s|[^\s{},]+", connection)]


def bit_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def read_used(path):
    """Instance names of a list of used spares, one a line, # for comments"""
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--used", help="list of spare instances that an ECO made function cells")
    parser.add_argument("top")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pattern")
    parser.add_argument("libraries", nargs="*")
    args = parser.parse_args()
    top, source, target, pattern = args.top, args.source, args.target, args.pattern
    outputs = liberty_outputs(args.libraries)
    with open(source) as handle:
        text = handle.read()
    instances, ports = read_instances(text, top)

    # Map every net to its loads
    loads = {}
    for _, _, cell, name, pins, _ in instances:
        if cell not in outputs:
            sys.exit(f"strip_spares: {name} is a {cell}, which no library given defines")
        for pin, connected in pins.items():
            if pin not in outputs[cell]:
                for net in connected:
                    loads.setdefault(net, []).append((name, cell, pin))
    spares = {name for _, _, _, name, _, _ in instances if fnmatch.fnmatchcase(name, pattern)}

    # Keep the spares that an ECO made function cells. Each listed name must
    # be a spare of this netlist, so a stale or mistyped list fails.
    used = set()
    if args.used:
        listed = read_used(args.used)
        if not listed:
            print(f"equivalence: FAILED, {args.used} lists no used spare")
            return 1
        strangers = sorted(set(listed) - spares)
        if strangers:
            print(f"equivalence: FAILED, {len(strangers)} cells listed in {args.used} are not cells named {pattern} "
                  f"of the netlist, such as {', '.join(strangers[:3])}")
            return 1
        used = set(listed)
        spares -= used
    by_name = {name: (cell, pins) for _, _, cell, name, pins, _ in instances}
    raw_pins = {name: raw for _, _, _, name, _, raw in instances}

    # An output of a spare may be open or drive spare inputs alone. A spare
    # flop's Q may instead drive the next scan input of its chain, through
    # buffers and delay cells with one load each.
    faults = []
    bypass = {}
    flops = 0
    for name in sorted(spares):
        cell, pins = by_name[name]
        for pin in sorted(outputs[cell] & set(pins)):
            if len(pins[pin]) != 1:
                faults.append(f"{name}/{pin} drives a concatenation")
                continue
            net = pins[pin][0]
            sinks = loads.get(net, [])
            if net in ports or bit_base(net) in ports:
                faults.append(f"{name}/{pin} drives the port {net}")
                continue
            if all(sink in spares for sink, _, _ in sinks):
                continue
            if "SCD" in pins and pin == "Q":
                hops = []
                current = sinks
                while len(current) == 1 and PATH_CELLS.match(current[0][1]) and current[0][0] not in spares:
                    hop_cell, hop_pins = by_name[current[0][0]]
                    hops.append(current[0][0])
                    current = [sink for output in outputs[hop_cell] & set(hop_pins)
                               for net in hop_pins[output] for sink in loads.get(net, [])]
                # A chain's last flop drives the scan output, which the proof
                # takes off, so its buffers then load nothing
                if not current and hops:
                    bypass[(hops[0], "A")] = name
                    flops += 1
                    continue
                if len(current) == 1:
                    sink, sink_cell, sink_pin = current[0]
                    if sink_pin in SCAN_INPUTS or any(fnmatch.fnmatchcase(sink, owner) and sink_pin == wanted
                                                      for owner, wanted in (LOCKUP, SCAN_OUT_DRIVER)):
                        first = (hops[0], "A") if hops else (sink, sink_pin)
                        bypass[first] = name
                        flops += 1
                        continue
                where = ", ".join(f"{sink}/{sink_pin}" for sink, _, sink_pin in current[:3])
                faults.append(f"{name}/Q reaches {len(current)} pins after {len(hops)} buffers ({where}), "
                              f"not one scan input")
                continue
            where = ", ".join(f"{sink}/{sink_pin}" for sink, _, sink_pin in sinks if sink not in spares)
            faults.append(f"{name}/{pin} drives {net}, which loads {where}")
    if faults:
        for fault in faults[:10]:
            print(f"equivalence: spare output {fault}")
        unused = f" not listed in {args.used}" if used else ""
        print(f"equivalence: FAILED, {len(faults)} outputs of the {len(spares)} cells named {pattern}{unused} "
              f"drive more than {'unused ' if used else ''}spare inputs and the scan path")
        return 1

    # Drop the spares, and join the pin that each spare flop's Q drove to the
    # scan input of the first flop ahead of it that stays
    drivers = {net: name for name, (cell, pins) in by_name.items() for pin in outputs[cell] & set(pins)
               for net in pins[pin]}
    for sink, flop in bypass.items():
        seen = set()
        while drivers.get(by_name[flop][1]["SCD"][0]) in spares and flop not in seen:
            seen.add(flop)
            flop = drivers[by_name[flop][1]["SCD"][0]]
        bypass[sink] = raw_pins[flop]["SCD"]

    pieces = []
    position = 0
    for start, end, cell, name, pins, raw in instances:
        if name in spares:
            pieces.append(text[position:start])
            position = end
            continue
        for (sink, sink_pin), source_net in bypass.items():
            if sink == name:
                statement, count = re.subn(r"(\.\s*" + sink_pin + r"\s*\()\s*" + re.escape(raw[sink_pin]) + r"\s*\)",
                                           lambda found: found.group(1) + source_net + " )", text[start:end])
                if count != 1:
                    sys.exit(f"strip_spares: cannot join {name}/{sink_pin} to {source_net}")
                pieces.append(text[position:start] + statement)
                position = end
    pieces.append(text[position:])
    copy = "".join(pieces)
    with open(target, "w") as handle:
        handle.write(copy)
    spare_flops = sum(1 for name in spares if "SCD" in by_name[name][1])
    print(f"equivalence: {len(spares)} cells named {pattern} let off by name: {spare_flops} flops whose Q reaches "
          f"only the next scan input ({flops} of them a kept cell's, the others a spare's), and "
          f"{len(spares) - spare_flops} cells with their outputs open or on spare inputs")
    if used:
        kinds = {}
        for name in used:
            kinds[by_name[name][0]] = kinds.get(by_name[name][0], 0) + 1
        print(f"equivalence: {len(used)} used spares kept as function cells: "
              f"{', '.join(f'{count} {cell}' for cell, count in sorted(kinds.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
