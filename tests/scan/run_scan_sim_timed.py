#!/usr/bin/env python3
"""Scan shift simulation of the final netlist with routed delays"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from run_scan_sim import (BENCH, CELL_DIR, SRAM_CORES, SRAM_DIR, TOP, DescriptionError, cell_models, chain_include,
                          check_flops, escaped, instances, read_description, read_used_spares, write_description)

CORNERS = {"fast": "min", "slow": "max"}
BREAKS = ("none", "slow_flop", "late_clock", "unannotated")
REFERENCE_PREFIX = "reference_"

# Damage of the delay file: the clock-to-output delay of one flop, and the
# extra wire delay into the clock pin of another (ns)
SLOW_FLOP_NS = 21.0
LATE_CLOCK_NS = 1.5

SDF_NUMBER = r"-?[0-9.]+"

# The simulator leaves the wires into the block's output ports unannotated,
# which is only allowed while they are this short (ns)
PORT_WIRE_LIMIT_NS = 0.01


def delayed_inputs(match):
    """Drive the delayed copies of the inputs, which only the timing checks drive in the kit's models"""
    module = match.string[match.string.rfind("\nmodule", 0, match.start()):match.start()]
    wires = re.findall(r"\bdelayed_(\w+)", module)
    return "".join(f"\tassign delayed_{wire} = {wire};\n" for wire in dict.fromkeys(wires))


def reference_cells(path):
    """The zero-delay flop models of the untimed run, renamed for the reference
    and without specify blocks, so that only the final netlist is timed"""
    data_wires = cell_models(path)
    text = Path(path).read_text()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", delayed_inputs, text, flags=re.M | re.S)
    text, count = re.subn(r"^module\s+(sg13g2_\w+)", rf"module {REFERENCE_PREFIX}\1", text, flags=re.M)
    if count == 0 or "specify" in text:
        raise DescriptionError(f"cannot make the reference cell models from {CELL_DIR}")
    Path(path).write_text(text)
    return data_wires


def reference_sram(master, path):
    """The kit's macro model in its functional form, renamed for the reference"""
    text = (SRAM_DIR / f"{master}.v").read_text()
    match = re.search(r"^`ifdef\s+FUNCTIONAL\b.*?$(.*?)^`else\b.*?^`endif\b.*?$", text, flags=re.M | re.S)
    if not match:
        raise DescriptionError(f"no FUNCTIONAL branch in the model of {master}")
    text = text[:match.start()] + match.group(1) + text[match.end():]
    text, count = re.subn(rf"^module\s+{master}\b", f"module {REFERENCE_PREFIX}{master}", text, flags=re.M)
    if count != 1:
        raise DescriptionError(f"no module {master} in its model")
    Path(path).write_text(text)


def rename_reference(text, design):
    text, count = re.subn(rf"^module\s+{design}\b", f"module {design}_reference", text, count=1, flags=re.M)
    if count != 1:
        raise DescriptionError(f"no module {design} in the reference netlist")
    return re.sub(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)(\s+)", rf"\1{REFERENCE_PREFIX}\2\3", text, flags=re.M)


def sdf_cell_span(text, instance):
    """Start and end of the CELL entry of one instance in a delay file"""
    name = re.escape(instance.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]").replace("$", "\\$"))
    match = re.search(rf"\(INSTANCE {name}\)", text)
    if not match:
        raise DescriptionError(f"no delays of {instance} in the delay file")
    start = text.rindex("\n (CELL\n", 0, match.start()) + 1
    end = text.find("\n (CELL\n", match.end())
    return start, len(text) - 2 if end < 0 else end + 1


def break_sdf(kind, chains, text):
    """Damage a copy of the delay file in one named way"""
    if kind == "slow_flop":
        flops = chains[2 % len(chains)]["flops"]
        name = flops[len(flops) // 2][0]
        start, end = sdf_cell_span(text, name)
        value = f"({SLOW_FLOP_NS}::{SLOW_FLOP_NS})"
        body, count = re.subn(rf"(IOPATH CLK Q )\({SDF_NUMBER}::{SDF_NUMBER}\) \({SDF_NUMBER}::{SDF_NUMBER}\)",
                              rf"\g<1>{value} {value}", text[start:end])
        if count == 0:
            raise DescriptionError(f"no clock-to-output delay of {name}")
        return f"delays: clock to Q of {name} {SLOW_FLOP_NS} ns", text[:start] + body + text[end:]
    if kind == "late_clock":
        flops = chains[5 % len(chains)]["flops"]
        name = flops[len(flops) // 2][0]
        pin = re.escape(name.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")) + r"\.CLK"
        pattern = re.compile(rf"(\(INTERCONNECT \S+ {pin} )\(({SDF_NUMBER})::({SDF_NUMBER})\) \(({SDF_NUMBER})::({SDF_NUMBER})\)")

        def later(match):
            values = [float(match.group(index)) + LATE_CLOCK_NS for index in range(2, 6)]
            return f"{match.group(1)}({values[0]:.4f}::{values[1]:.4f}) ({values[2]:.4f}::{values[3]:.4f})"

        text, count = pattern.subn(later, text)
        if count != 1:
            raise DescriptionError(f"{count} wire delays into the clock pin of {name}")
        return f"delays: clock of {name} {LATE_CLOCK_NS} ns late", text
    if kind == "unannotated":
        latches = [latch for chain in chains for *_, latch in chain["lockups"]]
        for latch in latches:
            start, end = sdf_cell_span(text, latch)
            text = text[:start] + text[end:]
        return f"delays: the {len(latches)} lockup latches left out", text
    return "none", text


def insertion_monitor(chains):
    """Testbench lines that measure each group's clock insertion at its first
    flop, to show that the delays were annotated"""
    firsts = {}
    for chain in chains:
        for name, group in chain["flops"]:
            firsts.setdefault(group, name)
    lines = ["realtime clock_port_rise [4];", "realtime clock_insertion [4] = '{-1.0, -1.0, -1.0, -1.0};"]
    for group, name in sorted(firsts.items()):
        lines += [f"always @(posedge scan_shift_tb.dut_clk[{group}]) clock_port_rise[{group}] = $realtime;",
                  f"always @(posedge dut.{escaped(name)}.CLK)",
                  f"  if (clock_insertion[{group}] < 0) clock_insertion[{group}] = $realtime - clock_port_rise[{group}];"]
    lines += ["final begin"]
    lines += [f'  $display("scan: clock insertion of group {group} %0.3f ns at {name}", clock_insertion[{group}]);'
              for group, name in sorted(firsts.items())]
    lines += ["end", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain description")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the same design")
    parser.add_argument("--sdf", required=True, help="routed delays of the final netlist at one corner")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--used-spares", help="list of the spares that an ECO used; the reference is then the "
                        "ECO's netlist at binding, which holds every spare")
    parser.add_argument("--work", required=True, help="folder for run-time files")
    parser.add_argument("--break", dest="damage", choices=BREAKS, default="none",
                        help="damage the delays to see the simulation fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("TIMED_SCAN_SIM_COMMAND", "").strip()
    if not command:
        print("timed scan simulation: FAIL, TIMED_SCAN_SIM_COMMAND is not set (the simulator command, "
              "with {files}, {top}, {plusargs}, {sdf}, {scope}, {delay} and {report})")
        return 1
    summary = os.environ.get("TIMED_SCAN_SIM_SUMMARY", "").strip()
    if not summary:
        print("timed scan simulation: FAIL, TIMED_SCAN_SIM_SUMMARY is not set (the command that judges the "
              "annotation and timing checks, with {log}, {report}, {macros} and {port_wires})")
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
        reference_instances = instances(reference_text)
        used = read_used_spares(args.used_spares) if args.used_spares else None
        spares = check_flops(chains, netlist_text, netlist_cells, reference_instances, "final netlist", used)

        # Copy the delays, damaged if asked
        sdf_text = Path(args.sdf).read_text()
        if not re.search(rf"\(DESIGN \"{design}\"\)", sdf_text):
            raise DescriptionError(f"{args.sdf} is not a delay file of {design}")
        cells_in_sdf = len(re.findall(r"\(CELL\b", sdf_text))
        damage, sdf_text = break_sdf(args.damage, chains, sdf_text)
        if args.damage != "none":
            print(f"scan: broken input, {damage}", flush=True)
        # Wires into the block's own ports are not annotated: count them and their delay
        port_wires = [float(value) for value in re.findall(
            rf"^\s*\(INTERCONNECT \S+ [^\s.]+ \(({SDF_NUMBER})::{SDF_NUMBER}\)", sdf_text, flags=re.M)]
        print(f"scan: {len(port_wires)} wires into output ports left out, at most "
              f"{max(port_wires, default=0):.4f} ns", flush=True)
        if max(port_wires, default=0) > PORT_WIRE_LIMIT_NS:
            raise DescriptionError(f"a wire into an output port has a delay above {PORT_WIRE_LIMIT_NS} ns")
        sdf = work / "delays.sdf"
        sdf.write_text(sdf_text)
        print(f"scan: delays of {cells_in_sdf} cells from {args.sdf}, {CORNERS[args.corner]} values of corner "
              f"{args.corner}", flush=True)

        write_description(work / "chains.txt", header, protocol, chains)
        netlist = work / "netlist.v"
        netlist.write_text(netlist_text)
        reference = work / "reference.v"
        reference.write_text(rename_reference(reference_text, design))

        # The final netlist runs on the kit's timed models, the reference on renamed untimed ones
        data_wires = reference_cells(work / "reference_cells.v")
        macros = {name: cell for name, cell in netlist_cells.items() if cell.startswith("RM_IHPSG13_")}
        if any(reference_instances.get(name) != cell for name, cell in macros.items()):
            raise DescriptionError("the macros of the two netlists differ")
        masters = sorted(set(macros.values()))
        for master in masters:
            reference_sram(master, work / f"{REFERENCE_PREFIX}{master}.v")
        chain_include(work / "scan_chains.svh", chains, protocol, reference_instances, data_wires, macros, spares)
        with open(work / "scan_chains.svh", "a") as include:
            include.write("\n" + insertion_monitor(chains))

        files = [f"+incdir+{work}", str(CELL_DIR / "sg13g2_stdcell.v"), str(work / "reference_cells.v"),
                 str(CELL_DIR / "sg13g2_udp.v")]
        files += sorted({str(SRAM_DIR / SRAM_CORES[master[:13]]) for master in masters})
        files += [str(SRAM_DIR / f"{master}.v") for master in masters]
        files += [str(work / f"{REFERENCE_PREFIX}{master}.v") for master in masters]
        files += [str(netlist), str(reference), str(BENCH)]
        for path in files:
            if not path.startswith("+") and not Path(path).exists():
                raise DescriptionError(f"missing {path}")
        (work / "files.f").write_text("\n".join(files) + "\n")
    except (DescriptionError, OSError, ValueError, KeyError) as error:
        print(f"scan: {error}")
        print("timed scan simulation: FAIL")
        return 1

    report = work / "timing_checks.txt"
    report.unlink(missing_ok=True)
    run = command.format(files=shlex.quote(str(work / "files.f")), top=TOP, plusargs=f"+seed={args.seed}",
                         sdf=shlex.quote(str(sdf)), scope=f"{TOP}.dut", delay=CORNERS[args.corner],
                         report=shlex.quote(str(report)))
    print(f"scan: {run}", flush=True)
    log_path = work / "simulation.log"
    passed = False
    failure = ""
    insertions = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(run, shell=True, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "  ", "ERROR", "SCAN SIM")) or "Error" in line or "error" in line:
                print(line.rstrip(), flush=True)
            if line.strip() == "SCAN SIM PASS":
                passed = True
            if "SCAN SIM FAIL" in line:
                failure = line.strip()
            found = re.match(r"scan: clock insertion of group (\d) (-?[0-9.]+) ns", line)
            if found:
                insertions.append(float(found.group(2)))
        status = process.wait()
    seconds = time.monotonic() - start

    # Fail on a run whose delays were not annotated in full or whose timing checks fired
    problems = []
    if status != 0 or not passed:
        problems.append(failure or f"exit {status}, no pass line")
    if len(insertions) != 4 or min(insertions) <= 0:
        problems.append(f"clock insertions {insertions}, not four above zero")
    check = summary.format(log=shlex.quote(str(log_path)), report=shlex.quote(str(report)), macros=len(macros),
                           port_wires=len(port_wires))
    print(f"scan: {check}", flush=True)
    result = subprocess.run(check, shell=True, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"scan: {line}", flush=True)
    if result.returncode != 0:
        problems.append("annotation or timing checks")
    if problems:
        print(f"timed scan simulation: FAIL at corner {args.corner} ({'; '.join(problems)}), {seconds:.0f} s, "
              f"log {log_path}")
        return 1
    print(f"timed scan simulation: PASS at corner {args.corner}, insertion {min(insertions):.3f} to "
          f"{max(insertions):.3f} ns, {seconds:.0f} s, log {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
