#!/usr/bin/env python3
"""Power sampling and clock subtree tracing on good and broken inputs"""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def sampling(log, args, busy, subtrees=None):
    return run([sys.executable, str(HERE / "power_sampling.py"), "--log", str(log), "--units", args.units,
                "--instances", f"{args.signoff}/power/instances.tsv", "--report", f"{args.signoff}/report.json",
                "--subtrees", str(subtrees or args.subtrees), "--busy", *busy])


def tracing(netlist, args, work):
    return run([sys.executable, str(HERE / "clock_subtrees.py"), "--netlist", str(netlist), "--liberty",
                *args.liberty.split(), "--gate-cell", args.gate_cell, "--gate-pin", "GCLK",
                "--out", str(work / "subtrees.tsv")])


def statement_of(text, name):
    """Span of the instance statement of name in a netlist"""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape(name) + r"\b"
    found = re.search(r"^\s*\S+\s+" + escaped + r"\s*\(.*?\);", text, re.S | re.M)
    if not found:
        raise SystemExit(f"power sampling test: no statement of {name} in the netlist")
    return found.span()


def subtree_model():
    """Power of one unit and one subtree of 1 mW whose gate opens in every fourth cycle"""
    sys.path.insert(0, str(HERE))
    import power_sampling
    units = [("probe", "probe", "u_probe")]
    cycles = [(float(cycle), "idle", [3], [2 if cycle % 4 == 0 else 0]) for cycle in range(2000)]
    rows, _ = power_sampling.model(cycles, units, {"probe": 0.002}, 0.0, (0.0, 2000.0), [(0, 0.001)])
    values = sorted({round(row[2][0], 9) for row in rows})
    return ("subtree power follows its gated clock", values == [2.0, 6.0], f"unit plus subtree mW per cycle {values}")


def toggle_counts(args, work):
    """Gated clock column of the toggle counter on a small dump, and its verdict on a missing clock"""
    open_cycles = {2, 3, 7}
    lines = ["$timescale 1ps $end", "$scope module top $end", "$scope module dut $end",
             "$var wire 1 m m_axis_tvalid $end", "$scope module u_sequencer $end",
             "$var wire 3 s state [2:0] $end", "$var wire 1 d desired_stage $end", "$upscope $end",
             "$scope module u_probe $end", "$var wire 1 v value $end", "$scope module gate $end",
             "$var wire 1 g GCLK $end", "$upscope $end", "$upscope $end", "$upscope $end", "$upscope $end",
             "$enddefinitions $end", "#0", "0m", "b0 s", "0d", "0v", "0g"]
    for cycle in range(10):
        edge = 500 + cycle * 1000
        lines += [f"#{edge}", f"{cycle % 2}v"] + (["1g", f"#{edge + 500}", "0g"] if cycle in open_cycles else [])
    lines.append("#11000")
    (work / "probe.vcd").write_text("\n".join(lines) + "\n")
    (work / "probe_units.txt").write_text("probe probe u_probe\n")
    phases = "u_sequencer.state,u_sequencer.desired_stage,m_axis_tvalid"
    command = [args.toggles, str(work / "probe.vcd"), str(work / "probe_units.txt"), "top.dut", "1000", "500",
               "0", "11000", phases]
    cases = []
    result = subprocess.run(command + ["u_probe.gate.GCLK"], capture_output=True, text=True)
    counts = [line.split("\t")[-1] for line in result.stdout.splitlines()[1:]]
    expected = ["2" if cycle in open_cycles else "0" for cycle in range(10)]
    cases.append(("gated clock toggles of a small dump", result.returncode == 0 and counts == expected,
                  f"exit {result.returncode}, toggles {' '.join(counts)}"))
    result = subprocess.run(command + ["u_probe.other_gate.GCLK"], capture_output=True, text=True)
    message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "no output"
    cases.append(("a gated clock missing from the dump", result.returncode != 0 and "no clock signal" in message,
                  f"exit {result.returncode}, {message}"))
    return cases


def broken_netlists(args, work):
    """Netlists with a gate's output unconnected or unloaded, a subtree buffer unloaded, a subtree without
    clock pins, and a stray statement"""
    text = Path(args.netlist).read_text()
    with open(args.subtrees) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    gate = rows[0]["gate"]
    buffer = next(row["instance"] for row in rows if row["instance"] != row["gate"])
    cases = []

    start, end = statement_of(text, gate)
    statement = re.sub(r"\.GCLK\s*\([^)]*\)", ".GCLK()", text[start:end])
    (work / "gate_unconnected.v").write_text(text[:start] + statement + text[end:])
    cases.append(("a gate's GCLK net removed", "gate_unconnected.v", "has no net on its GCLK pin"))

    statement = re.sub(r"\.GCLK\s*\([^)]*\)", ".GCLK(unloaded_gated_clock)", text[start:end])
    (work / "gate_unloaded.v").write_text(text[:start] + statement + text[end:])
    cases.append(("a gate driving nothing", "gate_unloaded.v", "drives nothing"))

    start, end = statement_of(text, buffer)
    statement = re.sub(r"\.([XY])\s*\([^)]*\)", r".\1(unloaded_clock_net)", text[start:end])
    (work / "buffer_unloaded.v").write_text(text[:start] + statement + text[end:])
    cases.append(("a subtree buffer driving nothing", "buffer_unloaded.v", "drives nothing"))

    statement = re.sub(r"^(\s*)\S+", r"\1unknown_buffer_cell", text[start:end])
    (work / "unknown_cell.v").write_text(text[:start] + statement + text[end:])
    cases.append(("a subtree cell without a Liberty view", "unknown_cell.v", "has no Liberty view"))

    smallest = min(sorted({row["gate"] for row in rows}), key=lambda name: sum(row["gate"] == name for row in rows))
    nets = []
    for row in rows:
        if row["gate"] == smallest:
            start, end = statement_of(text, row["instance"])
            nets += re.findall(r"\.(?:GCLK|X|Y)\s*\(\s*(\S+?)\s*\)", text[start:end])
    renamed = text
    for net in nets:
        renamed = re.sub(r"\.CLK\(" + re.escape(net) + r"\)", f".CLK_RENAMED({net})", renamed)
    (work / "no_clock_pin.v").write_text(renamed)
    cases.append(("a subtree reaching no clock pin", "no_clock_pin.v", "reaches no clock pin"))

    position = text.rfind("endmodule")
    (work / "stray_statement.v").write_text(text[:position] + " stray statement here;\n" + text[position:])
    cases.append(("an unparsed statement", "stray_statement.v", "unparsed statement"))
    return [(name, work / file, expected) for name, file, expected in cases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the main sign-off run")
    parser.add_argument("--run-log", required=True, help="output of the logged bench run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--subtrees", required=True, help="clock subtrees of the layout")
    parser.add_argument("--netlist", required=True, help="netlist that the subtrees were traced in")
    parser.add_argument("--liberty", required=True, help="Liberty files, space separated")
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--toggles", required=True, help="the toggle counter program")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    figures = {line.split()[1]: line.split()[2] for line in Path(args.run_log).read_text().splitlines()
               if line.startswith("FIGURE ")}
    busy = [figures["busy_from_ns"], figures["busy_to_ns"]]
    lines = Path(args.log).read_text().splitlines()
    header = lines[0].split("\t")

    # Drop the column of one row unit, and one cycle from the middle
    column = header.index("row7")
    without_unit = ["\t".join(field for index, field in enumerate(line.split("\t")) if index != column)
                    for line in lines]
    (work / "missing_unit.tsv").write_text("\n".join(without_unit) + "\n")
    middle = len(lines) // 2
    (work / "missing_cycle.tsv").write_text("\n".join(lines[:middle] + lines[middle + 1:]) + "\n")
    (work / "cut.tsv").write_text("\n".join(lines[: len(lines) // 3]) + "\n")

    # Drop the column of the first gated clock
    clock = next(name for name in header if name.endswith(".GCLK"))
    column = header.index(clock)
    without_clock = ["\t".join(field for index, field in enumerate(line.split("\t")) if index != column)
                     for line in lines]
    (work / "missing_clock.tsv").write_text("\n".join(without_clock) + "\n")

    # Subtrees with a cell that has no sign-off power, and with a gate outside every unit
    subtrees = Path(args.subtrees).read_text().splitlines()
    gate, signal, _, cell = subtrees[1].split("\t")
    (work / "unknown_cell.tsv").write_text("\n".join(subtrees + [f"{gate}\t{signal}\tno_such_cell\t{cell}"]) + "\n")
    other = next(line.split("\t")[0] for line in subtrees[1:] if line.split("\t")[0] != gate)
    shared = subtrees[2].split("\t")[2]
    (work / "shared_cell.tsv").write_text(
        "\n".join(subtrees + [f"{other}\t{other}.GCLK\t{shared}\t{cell}"]) + "\n")
    (work / "gate_outside.tsv").write_text("\n".join(subtrees + ["top_gate\ttop_gate.GCLK\ttop_gate\t" + cell]) + "\n")

    cases = [
        ("unchanged log", Path(args.log), None, True, "power sampling: PASSED"),
        ("a unit's column removed", work / "missing_unit.tsv", None, False, "has no column for row7"),
        ("one cycle removed", work / "missing_cycle.tsv", None, False, "follows cycle"),
        ("log cut to a third", work / "cut.tsv", None, False, "does not span the sign-off window"),
        ("a gated clock's column removed", work / "missing_clock.tsv", None, False, f"has no column for {clock}"),
        ("a subtree cell without power", Path(args.log), work / "unknown_cell.tsv", False, "have no power"),
        ("a gate outside the units", Path(args.log), work / "gate_outside.tsv", False, "lies in no unit"),
        ("a cell below two gates", Path(args.log), work / "shared_cell.tsv", False, "lies below two gates"),
    ]
    failed = 0
    for name, log, tree, should_pass, expected in cases:
        status, output = sampling(log, args, busy, tree)
        seen = any(expected in line for line in output)
        good = (status == 0) == should_pass and seen
        failed += not good
        last = output[-1] if output else "no output"
        print(f"power sampling test: {'ok  ' if good else 'MISS'} {name}: exit {status}, {last}", flush=True)

    # Trace the unchanged netlist, then each broken one
    tracings = [("unchanged netlist", Path(args.netlist), True, " gates, ")] + [
        (name, netlist, False, expected) for name, netlist, expected in broken_netlists(args, work)]
    for name, netlist, should_pass, expected in tracings:
        status, output = tracing(netlist, args, work)
        seen = any(expected in line for line in output)
        good = (status == 0) == should_pass and seen
        failed += not good
        last = output[-1] if output else "no output"
        print(f"power sampling test: {'ok  ' if good else 'MISS'} {name}: exit {status}, {last}", flush=True)
    cases += tracings

    # Count a gated clock in a small dump, miss one, and model a subtree
    counted = toggle_counts(args, work) + [subtree_model()]
    for name, good, detail in counted:
        failed += not good
        print(f"power sampling test: {'ok  ' if good else 'MISS'} {name}: {detail}", flush=True)
    cases += counted
    print(f"power sampling test: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
