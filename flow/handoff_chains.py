#!/usr/bin/env python3
"""Scan chain description for the hand-off folder"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LOCKUP_CELL = "sg13g2_dllrq_1"

# Record the test clocks of the constraints without a timer
CLOCK_PROBE = r"""
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  set waveform [lindex $args [expr {[lsearch $args -waveform] + 1}]]
  puts "clock $name $period [lindex $waveform 0] [lindex $waveform 1]"
}
proc get_ports {args} { return $args }
proc source {args} {}
proc set_port_budget {args} {}
proc port_clock {args} { return "" }
set argv {}
uplevel #0 [list ::tcl::source [lindex $::paths 0]]
"""


class ChainError(Exception):
    pass


def read_test_clocks(constraints):
    script = "set paths [list {%s}]\nrename source ::tcl::source\n%s" % (constraints, CLOCK_PROBE)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainError(f"{constraints} could not be read: {result.stderr.strip()}")
    clocks = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != "clock":
            raise ChainError(f"{constraints}: unexpected line from the clock probe: {line}")
        clocks[fields[1]] = tuple(float(value) for value in fields[2:])
    if not clocks:
        raise ChainError(f"{constraints} creates no test clock")
    return clocks


def read_chains(path):
    header = {}
    protocol = {}
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        try:
            if kind in ("design", "chains", "flops", "lockups") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "protocol" and len(fields) >= 3:
                if fields[1] == "clock":
                    protocol.setdefault("clock", {})[fields[2]] = dict(zip(fields[3::2], fields[4::2]))
                else:
                    protocol[fields[1]] = fields[2:]
            elif kind == "chain" and len(fields) == 6 and fields[4] == "length":
                current = int(fields[1])
                chains[current] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[5]),
                                   "flops": [], "lockups": []}
            elif kind == "flop" and len(fields) == 5:
                if current is None or int(fields[1]) != current:
                    raise ValueError("flop outside its chain")
                chains[current]["flops"].append((int(fields[2]), int(fields[3]), fields[4]))
            elif kind == "lockup" and len(fields) == 6:
                if current is None or int(fields[1]) != current:
                    raise ValueError("lockup outside its chain")
                chains[current]["lockups"].append((int(fields[2]), int(fields[3]), int(fields[4]), fields[5]))
            elif kind == "end" and len(fields) == 2:
                if current is None or int(fields[1]) != current:
                    raise ValueError("end of another chain")
                current = None
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise ChainError(f"{path}:{number}: {error}: {line}") from None
    if current is not None:
        raise ChainError(f"{path}: chain {current} has no end line")
    for key in ("design", "chains", "flops", "lockups"):
        if key not in header:
            raise ChainError(f"{path}: no '{key}' line")
    return header, protocol, chains


def read_instances(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise ChainError(f"{netlist} has no module {top}")
    body = text[start.start():text.find("endmodule", start.start())]
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb == "":
                ports.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    instances = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if cell not in ("module", "input", "output", "wire", "assign"):
            instances[name.lstrip("\\")] = cell
    return ports, instances


def check(header, protocol, chains, clocks, ports, instances, top):
    if header["design"] != top:
        raise ChainError(f"the chains describe design {header['design']}, not {top}")
    if len(chains) != int(header["chains"]) or sorted(chains) != list(range(len(chains))):
        raise ChainError(f"{header['chains']} chains announced, chains {sorted(chains)} described")

    # Match the protocol's clocks with the constraints
    group_clock = {}
    for name, fields in protocol.get("clock", {}).items():
        if name not in clocks:
            raise ChainError(f"the protocol's clock {name} is not created by the test constraints")
        period, rise, fall = clocks[name]
        stated = (float(protocol["period_ns"][0]), float(fields["rise_ns"]), float(fields["fall_ns"]))
        if stated != (period, rise, fall):
            raise ChainError(f"{name}: the chains give period, rise, fall {stated}, "
                             f"the constraints {(period, rise, fall)}")
        group_clock[int(fields["group"])] = name
    if set(group_clock.values()) != set(clocks):
        raise ChainError(f"test clocks {sorted(clocks)} against the protocol's {sorted(group_clock.values())}")
    for key in ("test_mode", "scan_en", "scan_en_change", "scan_en_settle_ns", "restart",
                "scan_in_apply_ns", "scan_out_strobe_ns"):
        if key not in protocol:
            raise ChainError(f"the protocol has no '{key}' line")
    if protocol["scan_out_strobe_ns"][1:] != ["after_end_group_rise"]:
        raise ChainError(f"the protocol's scan_out strobe {' '.join(protocol['scan_out_strobe_ns'])} "
                         "is not timed from the clock of the chain's end group")

    flops = lockups = 0
    for index, chain in chains.items():
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in ports:
                raise ChainError(f"chain {index}: {port} is not a port of {top}")
        positions = [flop[0] for flop in chain["flops"]]
        if positions != list(range(1, chain["length"] + 1)):
            raise ChainError(f"chain {index}: length {chain['length']}, {len(positions)} flops "
                             "or positions out of order")
        groups = [flop[1] for flop in chain["flops"]]
        if groups != sorted(groups):
            raise ChainError(f"chain {index}: groups out of order")
        crossings = [(position, groups[position - 1], groups[position])
                     for position in range(1, len(groups)) if groups[position - 1] != groups[position]]
        listed = [lockup[:3] for lockup in chain["lockups"]]
        if crossings != listed:
            raise ChainError(f"chain {index}: group changes {crossings} but lockups {listed}")
        for position, group, name in chain["flops"]:
            if group not in group_clock:
                raise ChainError(f"chain {index}: {name} in group {group}, which has no test clock")
            if name not in instances:
                raise ChainError(f"chain {index}: flop {name} is not in the final netlist")
        for lockup in chain["lockups"]:
            cell = instances.get(lockup[3])
            if cell != LOCKUP_CELL:
                raise ChainError(f"chain {index}: lockup {lockup[3]} is {cell or 'missing'} "
                                 f"in the final netlist, not {LOCKUP_CELL}")
        flops += len(chain["flops"])
        lockups += len(chain["lockups"])
    if flops != int(header["flops"]) or lockups != int(header["lockups"]):
        raise ChainError(f"{flops} flops and {lockups} lockups described, "
                         f"{header['flops']} and {header['lockups']} announced")
    return group_clock


def read_settling(path, layout):
    """Limit, verdict and edge rows of the settling report, or a reason why none are given"""
    rows = {"edge": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("limit", "verdict") and len(fields) >= 2:
            rows[fields[0]] = fields[1:]
        elif fields[0] == "sha256" and len(fields) == 3:
            rows[f"sha256 {fields[1]}"] = fields[2]
        elif fields[0] == "edge":
            if len(fields) != 16:
                raise ChainError(f"{path}:{number}: an edge row of {len(fields)} fields")
            rows["edge"].append(fields[1:])
    if "limit" not in rows or "verdict" not in rows or len(rows["edge"]) != 4:
        raise ChainError(f"{path}: no limit or verdict row, or {len(rows['edge'])} edge rows instead of 4")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if rows.get("sha256 layout") != digest:
        return None, f"the settling report {Path(path).name} was written for another layout than {Path(layout).name}"
    return rows, ""


def settling_lines(settling, protocol):
    if settling is None:
        return ["The settling of scan_en and test_mode is not given here, because no report of the settling "
                "step was given.", ""]
    rows, reason = settling
    if rows is None:
        return [f"The settling of scan_en and test_mode is not given here, because {reason}.", ""]
    limit = float(rows["limit"][0])
    if limit != float(protocol["scan_en_settle_ns"][0]):
        raise ChainError(f"the settling report's limit {limit:g} ns differs from the protocol's wait "
                         f"{protocol['scan_en_settle_ns'][0]} ns")
    lines = ["No timing mode relates scan_en or test_mode to a test clock, because the constraints hold both "
             "constant. Their settling was timed on the final layout instead, at the slow corner with the "
             "sign-off parasitics and the 5% late derate, from an edge at the port. A pin counts as settled at "
             "its late arrival plus its slew. The table gives the pin that settles last after each edge.", ""]
    table_rows = [("Port", "Edge", "Input pins", "Last pin to settle", "Arrival ns", "Slew ns", "Settled ns")]
    for fields in rows["edge"]:
        table_rows.append((fields[0], fields[1], f"{int(fields[2]):,}", fields[4], f"{float(fields[6]):.2f}",
                           f"{float(fields[7]):.2f}", f"{float(fields[8]):.2f}"))
    lines += table(table_rows)
    if rows["verdict"][0] == "PASS":
        lines += [f"Every pin settles within the {limit:g} ns wait.", ""]
    else:
        lines += [f"The settling check FAILED against the {limit:g} ns wait: {rows['verdict'][1]}", ""]
    return lines


def segments(chain, group_clock):
    result = []
    for position, group, name in chain["flops"]:
        if result and result[-1]["group"] == group:
            result[-1]["last"] = position
            continue
        result.append({"group": group, "clock": group_clock[group], "first": position, "last": position})
    return result


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule, ""]


def write_document(path, top, header, protocol, chains, clocks, group_clock, sources, settling=None):
    lines = [f"Scan chains of {top}", "=" * (15 + len(top)), ""]
    lines += [f"Generated by flow/handoff_chains.py from {', '.join(sources)}.", ""]
    lines += [f"The block has {header['chains']} scan chains through {header['flops']} scan flip-flops, "
              f"with {header['lockups']} lockup latches ({LOCKUP_CELL}) where a chain passes from one "
              "scan group to the next. The flip-flops of each chain, in shift order from scan_in, "
              "are listed in chains.txt beside this file.", ""]

    lines += ["Chains", "------", ""]
    rows = [("Chain", "scan_in", "scan_out", "Length", "Groups", "Test clocks")]
    for index, chain in sorted(chains.items()):
        parts = segments(chain, group_clock)
        rows.append((index, chain["scan_in"], chain["scan_out"], chain["length"],
                     ", ".join(str(part["group"]) for part in parts),
                     ", ".join(part["clock"] for part in parts)))
    lines += table(rows)

    lines += ["Segments and lockup latches", "---------------------------", ""]
    lines += ["Positions count from scan_in, the first flip-flop being 1. A lockup latch sits between the "
              "last flip-flop of one segment and the first of the next. It is clocked by the earlier "
              "segment's test clock and is open while that clock is low, so the later group's edge "
              "5 ns after the earlier one takes the bit that the latch holds.", ""]
    rows = [("Chain", "Positions", "Group", "Test clock", "Lockup latch after the segment")]
    for index, chain in sorted(chains.items()):
        lockups = {lockup[0]: lockup for lockup in chain["lockups"]}
        for part in segments(chain, group_clock):
            lockup = lockups.get(part["last"])
            note = f"{lockup[3]} ({lockup[1]} to {lockup[2]})" if lockup else ""
            rows.append((index, f"{part['first']} to {part['last']}", part["group"], part["clock"], note))
    lines += table(rows)

    lines += ["Test clock waveforms", "--------------------", ""]
    lines += [f"Every test clock has a period of {protocol['period_ns'][0]} ns. "
              "The waveforms are those of the test modes' constraints.", ""]
    rows = [("Clock", "Group", "Period ns", "Rise ns", "Fall ns")]
    for group, name in sorted(group_clock.items()):
        period, rise, fall = clocks[name]
        rows.append((name, group, f"{period:g}", f"{rise:g}", f"{fall:g}"))
    lines += table(rows)
    lines += [f"Apply every scan_in at {protocol['scan_in_apply_ns'][0]} ns in each cycle. Strobe each "
              f"scan_out {protocol['scan_out_strobe_ns'][0]} ns after the rise of the test clock of its "
              "chain's last group (the group of the last segment above), which is 1 ns before that clock "
              "rises again. The test constraints give each scan port a budget of 10 ns from the mean clock "
              "arrival of the group that its chain end lies in, so one strobe time for all chains would "
              "come before that budget ends for the chains that end in groups 2 and 3.", ""]

    shift = protocol["scan_en"]
    lines += ["Scan enable protocol", "--------------------", ""]
    lines += [f"Hold test_mode at {protocol['test_mode'][0]} in both test modes. scan_en is "
              f"{shift[shift.index('shift') + 1]} to shift and {shift[shift.index('capture') + 1]} to capture.", ""]
    lines += ["scan_en may change only while all four test clocks are stopped low:", "",
              "1. Stop the clocks low after the last shift or capture edge (test_clk3 rises 15 ns into the "
              "cycle and falls 10 ns later).",
              "2. Change scan_en.",
              f"3. Wait at least {protocol['scan_en_settle_ns'][0]} ns, so that scan_en settles at every "
              "flip-flop and clock gate.",
              f"4. Restart the clocks in the order {', '.join(protocol['restart'])}.", "",
              "The same holds for the change from capture back to shift, and for a change of test_mode.", ""]
    lines += settling_lines(settling, protocol)
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True, help="the test modes' clock constraints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settling", help="report of the scan enable settling step")
    parser.add_argument("--layout", help="the final DEF, which the settling report must have timed")
    args = parser.parse_args()
    try:
        for path in (args.chains, args.netlist, args.constraints):
            if not Path(path).is_file():
                raise ChainError(f"{path} is missing")
        print(f"chains: reading {args.chains}")
        header, protocol, chains = read_chains(args.chains)
        clocks = read_test_clocks(args.constraints)
        print(f"chains: test clocks {', '.join(sorted(clocks))} from {args.constraints}")
        ports, instances = read_instances(args.netlist, args.top)
        print(f"chains: {len(instances)} instances and {len(ports)} port bits in {args.netlist}")
        group_clock = check(header, protocol, chains, clocks, ports, instances, args.top)
        sources = [Path(args.chains).name, Path(args.netlist).name, Path(args.constraints).name]
        settling = None
        if args.settling:
            if not args.layout or not Path(args.layout).is_file() or not Path(args.settling).is_file():
                raise ChainError("the settling report needs both it and the final DEF (--settling, --layout)")
            settling = read_settling(args.settling, args.layout)
            sources.append(Path(args.settling).name)
            print(f"chains: settling from {args.settling}" + (f", not used: {settling[1]}" if settling[1] else ""))
        write_document(args.out, args.top, header, protocol, chains, clocks, group_clock, sources, settling)
    except ChainError as error:
        print(f"chains: FAILED, {error}", file=sys.stderr)
        return 1
    print(f"chains: {header['chains']} chains, {header['flops']} flops and {header['lockups']} lockups "
          f"matched with the final netlist, described in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
