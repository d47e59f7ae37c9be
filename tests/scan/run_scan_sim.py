#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist"""

import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCH = HERE / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
BREAKS = ("none", "swap", "cut", "lockup", "protocol", "spare")
SPARE_CELLS = "spare_*"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

# Flop outputs get this delay (ns), so that a flop behind more zero-delay
# clock buffers than its neighbour does not take the neighbour's new value
CLOCK_TO_Q_NS = 0.1

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class DescriptionError(Exception):
    pass


def read_description(path):
    """Chains, flops and lockups of a chain description, checked for consistency"""
    chains = {}
    protocol = {}
    header = {}
    current = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        where = f"{path}:{number}"
        key = words[0]
        if key in ("design", "chains", "flops", "lockups") and len(words) == 2:
            header[key] = words[1]
        elif key == "protocol" and len(words) >= 3:
            protocol.setdefault(words[1], []).append(words[2:])
        elif key == "chain" and len(words) == 6 and words[4] == "length":
            current = int(words[1])
            if current in chains:
                raise DescriptionError(f"{where}: chain {current} given twice")
            chains[current] = {"scan_in": words[2], "scan_out": words[3], "length": int(words[5]),
                               "flops": [], "lockups": []}
        elif key == "flop" and len(words) == 5 and current is not None:
            chain, position, group = int(words[1]), int(words[2]), int(words[3])
            entry = chains[current]
            if chain != current or position != len(entry["flops"]) + 1:
                raise DescriptionError(f"{where}: flop out of order ({line})")
            entry["flops"].append((words[4], group))
        elif key == "lockup" and len(words) == 6 and current is not None:
            chain, after, source, target = (int(word) for word in words[1:5])
            entry = chains[current]
            if chain != current or after != len(entry["flops"]):
                raise DescriptionError(f"{where}: lockup out of place ({line})")
            entry["lockups"].append((after, source, target, words[5]))
        elif key == "end" and len(words) == 2 and current is not None and int(words[1]) == current:
            current = None
        else:
            raise DescriptionError(f"{where}: cannot read '{line}'")
    if current is not None:
        raise DescriptionError(f"{path}: chain {current} has no end line")

    count = int(header.get("chains", -1))
    if sorted(chains) != list(range(count)):
        raise DescriptionError(f"{path}: chains {sorted(chains)} against a count of {count}")
    names = [name for index in range(count) for name, _ in chains[index]["flops"]]
    if len(names) != int(header.get("flops", -1)) or len(set(names)) != len(names):
        raise DescriptionError(f"{path}: {len(names)} flops, {len(set(names))} distinct, "
                               f"against a count of {header.get('flops')}")
    lockups = 0
    for index in range(count):
        entry = chains[index]
        if len(entry["flops"]) != entry["length"]:
            raise DescriptionError(f"{path}: chain {index} lists {len(entry['flops'])} flops, "
                                   f"length {entry['length']}")
        groups = [group for _, group in entry["flops"]]
        if groups != sorted(groups):
            raise DescriptionError(f"{path}: chain {index} goes back to an earlier group")
        changes = [position for position in range(1, len(groups)) if groups[position] != groups[position - 1]]
        if changes != [after for after, *_ in entry["lockups"]]:
            raise DescriptionError(f"{path}: chain {index} changes group after {changes}, "
                                   f"lockups after {[after for after, *_ in entry['lockups']]}")
        lockups += len(entry["lockups"])
    if lockups != int(header.get("lockups", -1)):
        raise DescriptionError(f"{path}: {lockups} lockups against a count of {header.get('lockups')}")
    lengths = [chains[index]["length"] for index in range(count)]
    if max(lengths) - min(lengths) > 1:
        raise DescriptionError(f"{path}: chain lengths {lengths} differ by more than one")
    check_protocol(path, protocol)
    return header, protocol, [chains[index] for index in range(count)]


def check_protocol(path, protocol):
    """The testbench drives the protocol of the specification: fail on a description that asks for another"""
    expected = {
        "test_mode": [["1"]],
        "scan_en": [["shift", "1", "capture", "0"]],
        "period_ns": [["20"]],
        "clock": [[f"test_clk{group}", "group", str(group), "rise_ns", str(5 * group), "fall_ns", str(5 * group + 10)]
                  for group in range(4)],
        "scan_in_apply_ns": [["19"]],
        "scan_out_strobe_ns": [["19", "after_end_group_rise"]],
        "scan_en_change": [["all_test_clocks_stopped_low"]],
        "restart": [["test_clk0", "test_clk1", "test_clk2", "test_clk3"]],
    }
    for key, value in expected.items():
        if protocol.get(key) != value:
            raise DescriptionError(f"{path}: protocol {key} is {protocol.get(key)}, the testbench drives {value}")
    settle = protocol.get("scan_en_settle_ns", [[None]])[0][0]
    if settle is None or float(settle) < 20:
        raise DescriptionError(f"{path}: scan_en settling time {settle} ns, at least 20 needed")
    unknown = set(protocol) - set(expected) - {"scan_en_settle_ns"}
    if unknown:
        raise DescriptionError(f"{path}: unknown protocol lines {sorted(unknown)}")


def write_description(path, header, protocol, chains):
    lines = [f"design {header['design']}", f"chains {len(chains)}",
             f"flops {sum(len(chain['flops']) for chain in chains)}",
             f"lockups {sum(len(chain['lockups']) for chain in chains)}"]
    for key, values in protocol.items():
        lines += [f"protocol {key} {' '.join(value)}" for value in values]
    for index, chain in enumerate(chains):
        lines.append(f"chain {index} {chain['scan_in']} {chain['scan_out']} length {chain['length']}")
        lockups = {after: lockup for after, *lockup in chain["lockups"]}
        for position, (name, group) in enumerate(chain["flops"], 1):
            if position - 1 in lockups:
                source, target, latch = lockups[position - 1]
                lines.append(f"lockup {index} {position - 1} {source} {target} {latch}")
            lines.append(f"flop {index} {position} {group} {name}")
        lines.append(f"end {index}")
    Path(path).write_text("\n".join(lines) + "\n")


def instances(text):
    """Instance name to cell name"""
    found = {}
    for cell, name in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            found[name[1:] if name.startswith("\\") else name] = cell
    return found


def spare_ties(netlist_text, names):
    """The level that each spare flop's D input is tied to"""
    levels = {}
    for name in names:
        net = re.escape(pin_net(netlist_text, name, "D").strip())
        tie = re.search(r"\.(L_LO|L_HI)\(\s*" + net + r"\s*\)", netlist_text)
        if not tie:
            raise DescriptionError(f"the D input of the spare flop {name} is not on a tie cell")
        levels[name] = 1 if tie.group(1) == "L_HI" else 0
    return levels


def read_used_spares(path):
    """Instance names of a list of spares that an ECO used, one a line, # for comments"""
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    if not names:
        raise DescriptionError(f"{path} lists no used spare")
    return names


def check_used_flops(chains, netlist_text, netlist_cells, reference_cells, label, used):
    """Check the chains against an ECO's netlist and its netlist at binding,
    which both hold every spare flop. Each spare flop is then simulated in the
    reference as it stands there, and only the unused ones must still have
    their D inputs on a tie cell. Return no modelled spare."""
    names = {name for chain in chains for name, _ in chain["flops"]}
    scan_flops = {name for name, cell in netlist_cells.items() if re.match(r"sg13g2_sdf", cell)}
    reference_flops = {name for name, cell in reference_cells.items() if re.match(r"sg13g2_s?df", cell)}
    spare_cells = {name for name in netlist_cells if fnmatch.fnmatchcase(name, SPARE_CELLS)}
    strangers = sorted(used - spare_cells)
    if strangers:
        raise DescriptionError(f"{len(strangers)} cells listed as used spares are not spare cells of the {label}, "
                               f"such as {strangers[0]}")
    spares = {name for name in scan_flops if fnmatch.fnmatchcase(name, SPARE_CELLS)}
    for netlist_label, flops in ((label, scan_flops), ("reference", reference_flops)):
        if flops != names:
            missing = sorted(names - flops)[:3]
            extra = sorted(flops - names)[:3]
            raise DescriptionError(f"the {netlist_label} has {len(flops)} flops against {len(names)} in the "
                                   f"chains (not in it: {missing}, not in the chains: {extra})")
    unused = sorted(spares - used)
    spare_ties(netlist_text, unused)
    print(f"scan: every one of the {len(names)} flops is in both netlists, with {len(spares & used)} spare flops "
          f"used by the ECO and {len(unused)} unused ones, whose D inputs are still tied", flush=True)
    return {}


def check_flops(chains, netlist_text, netlist_cells, reference_cells, label, used=None):
    """Check that the chains hold every scan flop of the netlist, and every flop
    of the reference besides the spare flops, which the reference lacks. Return
    the spare flops with the level of their tied D inputs."""
    if used is not None:
        return check_used_flops(chains, netlist_text, netlist_cells, reference_cells, label, used)
    names = {name for chain in chains for name, _ in chain["flops"]}
    scan_flops = {name for name, cell in netlist_cells.items() if re.match(r"sg13g2_sdf", cell)}
    reference_flops = {name for name, cell in reference_cells.items() if re.match(r"sg13g2_s?df", cell)}
    spares = {name for name in scan_flops if fnmatch.fnmatchcase(name, SPARE_CELLS)}
    if spares & reference_flops:
        raise DescriptionError(f"the reference holds spare flops, such as {sorted(spares & reference_flops)[0]}")
    for netlist_label, flops in ((label, scan_flops), ("reference", reference_flops | spares)):
        if flops != names:
            missing = sorted(names - flops)[:3]
            extra = sorted(flops - names)[:3]
            raise DescriptionError(f"the {netlist_label} has {len(flops)} flops against {len(names)} in the "
                                   f"chains (not in it: {missing}, not in the chains: {extra})")
    levels = spare_ties(netlist_text, sorted(spares))
    print(f"scan: every one of the {len(names)} flops is in both netlists, but for {len(spares)} spare flops "
          f"of the {label} alone, whose tied D inputs stand in for the reference", flush=True)
    return levels


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped(name).rstrip()) + r"\s*\(", text, re.M)
    if not match:
        raise DescriptionError(f"instance {name} not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise DescriptionError(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise DescriptionError(f"{name} has {count} pins {pin}")
    return text[:start] + body + text[end:]


def break_inputs(kind, chains, netlist_text):
    """Damage a copy of the description or netlist in one named way"""
    if kind == "swap":
        flops = chains[0]["flops"]
        first, second = len(flops) // 3, 2 * len(flops) // 3
        flops[first], flops[second] = (flops[second][0], flops[first][1]), (flops[first][0], flops[second][1])
        return f"description: chain 0 positions {first + 1} and {second + 1} swapped", netlist_text
    if kind == "cut":
        index = 3 % len(chains)
        name = chains[index]["flops"][len(chains[index]["flops"]) // 2][0]
        return f"netlist: scan input of {name} tied low", set_pin(netlist_text, name, "SCD", "1'b0")
    if kind == "lockup":
        for chain in chains:
            for after, _, _, latch in chain["lockups"]:
                follower = chain["flops"][after][0]
                bypass = pin_net(netlist_text, latch, "D")
                return (f"netlist: {latch} bypassed into {follower}",
                        set_pin(netlist_text, follower, "SCD", bypass))
        raise DescriptionError("no lockup latch to bypass")
    if kind == "spare":
        for chain in chains:
            for name, _ in chain["flops"]:
                if fnmatch.fnmatchcase(name, SPARE_CELLS):
                    high = pin_net(netlist_text, name, "RESET_B")
                    return (f"netlist: D input of {name} moved to its high tie, against the low tie read before",
                            set_pin(netlist_text, name, "D", high))
        raise DescriptionError("no spare flop to re-tie")
    if kind == "protocol":
        return "testbench: scan_en changed with test_clk0 high", netlist_text
    return "none", netlist_text


def cell_models(path):
    """Run-time copy of the kit's cell models with a delay on every flop
    output, and the internal data wire of each flop cell"""
    text = (CELL_DIR / "sg13g2_stdcell.v").read_text()
    parts = re.split(r"(?=^module\s)", text, flags=re.M)
    data_wires = {}
    for index, part in enumerate(parts):
        flop = re.search(r"\bihp_dff\w*\s*\(([^)]*)\)", part)
        if flop:
            name = re.match(r"module\s+(\w+)", part).group(1)
            data_wires[name] = flop.group(1).split(",")[3].strip()
            parts[index] = re.sub(r"\bbuf\s*\((Q|Q_N)\s*,", rf"buf #({CLOCK_TO_Q_NS}) (\1,", part)
    if not data_wires:
        raise DescriptionError("no flop model found in the kit's cell models")
    Path(path).write_text("".join(parts))
    return data_wires


def memory_tasks(macros):
    """Tasks that give the macros of both netlists the same random contents,
    and count the words in which they differ"""
    preset = ["task automatic preset_memories();", "  logic [63:0] word;"]
    compare = ["function automatic int memory_mismatches();", "  int count = 0;"]
    for name, cell in sorted(macros.items()):
        match = re.match(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)", cell)
        if not match:
            raise DescriptionError(f"macro {name} of an unknown kind {cell}")
        ports, depth = match.group(1), int(match.group(2))
        core = f"i_SRAM_{ports}_behavioral_bm_bist"
        array = "memory" if ports == "1P" else "mem_arr"
        outputs = ["dr_r"] if ports == "1P" else ["dr_a_r", "dr_b_r"]
        paths = [f"{top}.{escaped(name)}.{core}" for top in ("dut", "reference")]
        preset += [f"  for (int address = 0; address < {depth}; address++) begin",
                   "    word = {$urandom, $urandom};"]
        preset += [f"    {path}.{array}[address] = word;" for path in paths]
        preset += ["  end"]
        for output in outputs:
            preset += ["  word = {$urandom, $urandom};"] + [f"  {path}.{output} = word;" for path in paths]
        compare += [f"  for (int address = 0; address < {depth}; address++) begin",
                    f"    count += {paths[0]}.{array}[address] !== {paths[1]}.{array}[address];",
                    "  end"]
    return preset + ["endtask", ""] + compare + ["  return count;", "endfunction", ""]


def chain_include(path, chains, protocol, reference_cells, data_wires, macros, spares=None):
    spares = spares or {}
    names = [name for chain in chains for name, _ in chain["flops"]]
    groups = {name: group for chain in chains for name, group in chain["flops"]}
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += chain["length"]
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {len(names)};",
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        f"localparam int SETTLE_NS = {math.ceil(float(protocol['scan_en_settle_ns'][0][0]))};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"localparam int CHAIN_OFFSET [CHAINS] = '{{{', '.join(str(offset) for offset in offsets)}}};",
        f"localparam int CHAIN_END_GROUP [CHAINS] = '{{{', '.join(str(chain['flops'][-1][1]) for chain in chains)}}};",
        "string FLOP_NAMES [FLOPS] = '{",
        ",\n".join(f'  "{name}"' for name in names),
        "};",
        "logic [FLOPS-1:0] reference_load;",
        "",
        "task automatic read_dut_state(output logic [FLOPS-1:0] state);",
    ]
    lines += [f"  state[{index}] = dut.{escaped(name)}.Q;" for index, name in enumerate(names)]
    lines += ["endtask", "", "task automatic read_reference_state(output logic [FLOPS-1:0] state);"]
    lines += [f"  state[{index}] = spare_reference[{index}];" if name in spares else
              f"  state[{index}] = reference.{escaped(name)}.Q;" for index, name in enumerate(names)]
    # Force the wire inside each cell: a flop's D port can share its net with other flops
    wires = {index: f"reference.{escaped(name)}.{data_wires[reference_cells[name]]}"
             for index, name in enumerate(names) if name not in spares}
    lines += ["endtask", "", "task force_reference_state();", "  spare_loading = 1'b1;"]
    lines += [f"  force {wire} = reference_load[{index}];" for index, wire in wires.items()]
    lines += ["endtask", "", "task release_reference_state();", "  spare_loading = 1'b0;"]
    lines += [f"  release {wire};" for wire in wires.values()]
    lines += ["endtask", ""]

    # Model each spare flop on the reference side: it takes the forced load,
    # and captures the level its D input is tied to
    lines += ["logic [FLOPS-1:0] spare_reference;", "logic spare_loading = 1'b0;"]
    for index, name in enumerate(names):
        if name in spares:
            lines.append(f"always @(posedge scan_shift_tb.reference_clk[{groups[name]}]) "
                         f"spare_reference[{index}] <= spare_loading ? reference_load[{index}] : 1'b{spares[name]};")
    lines.append("")
    lines += memory_tasks(macros)
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain description")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the same design")
    parser.add_argument("--used-spares", help="list of the spares that an ECO used; the reference is then the "
                        "ECO's netlist at binding, which holds every spare")
    parser.add_argument("--work", required=True, help="folder for run-time files")
    parser.add_argument("--break", dest="damage", choices=BREAKS, default="none",
                        help="damage the description or netlist to see the simulation fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("SCAN_SIM_COMMAND", "").strip()
    if not command:
        print("scan simulation: FAIL, SCAN_SIM_COMMAND is not set (the simulator command, "
              "with {files}, {top} and {plusargs})")
        return 1

    try:
        header, protocol, chains = read_description(args.chains)
        print(f"scan: read {args.chains}: {len(chains)} chains of "
              f"{', '.join(str(chain['length']) for chain in chains)} flops, "
              f"{sum(len(chain['lockups']) for chain in chains)} lockup latches", flush=True)
        netlist_text = Path(args.netlist).read_text()
        reference_text = Path(args.reference).read_text()
        design = header["design"]

        netlist_cells = instances(netlist_text)
        reference_cells = instances(reference_text)
        used = read_used_spares(args.used_spares) if args.used_spares else None
        spares = check_flops(chains, netlist_text, netlist_cells, reference_cells, "stitched netlist", used)

        damage, netlist_text = break_inputs(args.damage, chains, netlist_text)
        if args.damage != "none":
            print(f"scan: broken input, {damage}", flush=True)

        description = work / "chains.txt"
        write_description(description, header, protocol, chains)
        netlist = work / "netlist.v"
        netlist.write_text(netlist_text)
        reference = work / "reference.v"
        renamed, count = re.subn(rf"^module\s+{design}\b", f"module {design}_reference", reference_text, count=1, flags=re.M)
        if count != 1:
            raise DescriptionError(f"no module {design} in {args.reference}")
        reference.write_text(renamed)
        data_wires = cell_models(work / "cells.v")
        print(f"scan: cell models with a {CLOCK_TO_Q_NS} ns delay on the outputs of {len(data_wires)} flop cells",
              flush=True)
        macros = {name: cell for name, cell in netlist_cells.items() if cell.startswith("RM_IHPSG13_")}
        if any(reference_cells.get(name) != cell for name, cell in macros.items()):
            raise DescriptionError("the macros of the two netlists differ")
        chain_include(work / "scan_chains.svh", chains, protocol, reference_cells, data_wires, macros, spares)

        masters = sorted(set(macros.values()))
        files = ["+define+FUNCTIONAL", f"+incdir+{work}", str(work / "cells.v"), str(CELL_DIR / "sg13g2_udp.v")]
        files += sorted({str(SRAM_DIR / SRAM_CORES[master[:13]]) for master in masters})
        files += [str(SRAM_DIR / f"{master}.v") for master in masters]
        files += [str(netlist), str(reference), str(BENCH)]
        for path in files:
            if not path.startswith("+") and not Path(path).exists():
                raise DescriptionError(f"missing {path}")
        (work / "files.f").write_text("\n".join(files) + "\n")
    except (DescriptionError, OSError, ValueError, KeyError) as error:
        print(f"scan: {error}")
        print("scan simulation: FAIL")
        return 1

    run = command.format(files=shlex.quote(str(work / "files.f")), top=TOP, plusargs=f"+seed={args.seed}" + (" +break_protocol" if args.damage == "protocol" else ""),
                         work=shlex.quote(str(work)))
    print(f"scan: {run}", flush=True)
    log_path = work / "simulation.log"
    passed = False
    failure = ""
    with open(log_path, "w") as log:
        process = subprocess.Popen(run, shell=True, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "  ", "ERROR", "SCAN SIM")) or "Error" in line or "error" in line:
                print(line.rstrip(), flush=True)
            if line.strip() == "SCAN SIM PASS":
                passed = True
            if "SCAN SIM FAIL" in line:
                failure = line.strip()
        status = process.wait()
    seconds = time.monotonic() - start
    if status != 0 or not passed:
        print(f"scan simulation: FAIL ({failure or f'exit {status}, no pass line'}), {seconds:.0f} s, log {log_path}")
        return 1
    print(f"scan simulation: PASS, {seconds:.0f} s, log {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
