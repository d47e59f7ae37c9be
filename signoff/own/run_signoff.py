#!/usr/bin/env python3
"""Sign-off of the finished layout: the sign-off command and the project's own checks"""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
PENDING = ROOT / "signoff" / "pending"

STEPS = ("signoff", "signoff_shift", "signoff_peak", "density", "power_taps", "four_state_rtl", "four_state_final", "dump_floorplan",
         "dump_final", "utilization", "group_skew", "hold_area", "sram_clock", "scan_enable_settling", "scan_sim",
         "scan_sim_timed", "equivalence_final", "idle", "netlist_random_start", "long_nets")


def own_rows(config):
    """Pending rows of the project's own checks: own:STEP reason, or
    own:CONFIG:STEP for the runs of one main configuration alone"""
    rows = {}
    if PENDING.is_file():
        for line in PENDING.read_text().splitlines():
            words = line.split(None, 1)
            if not words or not words[0].startswith("own:"):
                continue
            key = words[0][4:]
            if ":" in key:
                name, key = key.split(":", 1)
                if name != config:
                    continue
            rows[key] = words[1].strip() if len(words) > 1 else ""
    return rows


def run(step, command, log_dir):
    """Run a command, show its progress lines, and return (exit status, output lines)"""
    log = log_dir / f"{step}.log"
    print(f"step {step}: {command if isinstance(command, str) else shlex.join(map(str, command))}", flush=True)
    lines = []
    with open(log, "w") as stream:
        process = subprocess.Popen(command, shell=isinstance(command, str), cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip("\n"))
            if re.match(r"(own |four-state|scan|timed scan|equivalence|settling|idle window|utilization:|SIGNOFF"
                        r"|FAIL|ERROR|PASS|OPEN|dump:)", line):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    return status, lines


def last_verdict(lines, prefix):
    return next((line for line in reversed(lines) if line.startswith(prefix)), "")


def signoff_outcome(report_path, wanted):
    """(passed, text) from a sign-off report: its verdict, or the status of each wanted check"""
    if not report_path.is_file():
        return False, f"no report {report_path}"
    report = json.loads(report_path.read_text())
    missed = []
    for name, result in report["checks"].items():
        for item in result["items"]:
            if item["status"] != "pass":
                missed.append(f"{name}:{item['name']}" + (" (open)" if "pending" in item else ""))
    if wanted:
        statuses = {name: report["checks"].get(name, {}).get("status", "not run") for name in wanted}
        passed = all(status == "pass" for status in statuses.values())
        text = ", ".join(f"{name} {status}" for name, status in statuses.items())
    else:
        passed = report["verdict"] == "PASS"
        text = f"verdict {report['verdict']}"
    if missed:
        text += f"; {len(missed)} items missed: {', '.join(missed[:6])}" + (" ..." if len(missed) > 6 else "")
    return passed, text


# The kit's density rules. Global rules take their figure from the deck's
# density table (layer, bound), window and slit rules count their markers.
DENSITY_GLOBAL = {
    "AFil.g": ("Activ", "Min"), "AFil.g1": ("Activ", "Max"), "GFil.g": ("GatPoly", "Min"),
    **{f"M{n}.{rule}": (f"Metal{n}", bound) for n in range(1, 6) for rule, bound in (("j", "Min"), ("k", "Max"))},
    "TM1.c": ("TopMetal1", "Min"), "TM1.d": ("TopMetal1", "Max"),
    "TM2.c": ("TopMetal2", "Min"), "TM2.d": ("TopMetal2", "Max"), "LBE.i": ("LBE", "Max"),
}
DENSITY_WINDOWS = ("AFil.g2", "AFil.g3", *(f"M{n}Fil.{rule}" for n in range(1, 6) for rule in "hk"),
                   *(f"Slt.i_{metal}" for metal in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")))

# TopMetal2 is the chip's layer, so TM2.c alone may stay open
DENSITY_OPEN_RULE = "TM2.c"


def density_table(log_path):
    """Rules the density deck ran, and its table of layer: (percent, {bound: percent})"""
    executed, table, complete = set(), {}, False
    for line in log_path.read_text(errors="replace").splitlines():
        match = re.search(r": Executing rule (\S+)$", line)
        if match:
            executed.add(match.group(1))
        match = re.search(r": (\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]", line)
        if match:
            bounds = {name: float(value) for name, value in re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3))}
            table[match.group(1)] = (float(match.group(2)), bounds)
        if "run for density table completed" in line:
            complete = True
    return executed, table, complete


def density_outcome(out_dir):
    """(state, text, rule lines) of the density configuration's drc run: state pass, open or fail"""
    report_path, log_path = out_dir / "report.json", out_dir / "drc" / "density.log"
    if not report_path.is_file():
        return "fail", f"no report {report_path}", []
    drc = json.loads(report_path.read_text())["checks"].get("drc")
    if not drc:
        return "fail", f"no drc check in {report_path}", []
    if not log_path.is_file():
        return "fail", f"no density log {log_path}", []
    executed, table, complete = density_table(log_path)
    problems = [] if complete else [f"{log_path} ends before the density table"]

    # Every miss of the drc check must be a density rule
    items = {item["name"]: item for item in drc["items"]}
    rules = (*DENSITY_GLOBAL, *DENSITY_WINDOWS)
    others = [name for name, item in items.items()
              if item["status"] != "pass" and name.removeprefix("rule/") not in rules]
    if others:
        problems.append(f"drc misses other than density rules: {', '.join(others)}")

    # One line per rule: figure and verdict
    lines, failed, opened = [], [], []
    for rule in rules:
        item = items.get(f"rule/{rule}")
        if rule in DENSITY_GLOBAL:
            layer, bound = DENSITY_GLOBAL[rule]
            if layer not in table or bound not in table[layer][1]:
                problems.append(f"no {layer} density with a {bound.lower()}imum in {log_path}")
                continue
            figure = f"{layer} {table[layer][0]:.2f}% ({bound.lower()} {table[layer][1][bound]:.2f}%)"
        else:
            count = re.match(r"(\d+) of ", item["text"]) if item else None
            if item and not count:
                problems.append(f"unparsed item rule/{rule}: {item['text']}")
                continue
            unit = "plates" if rule.startswith("Slt.") else "windows"
            figure = f"{int(count.group(1)) if count else 0} {unit} flagged"
        if rule not in executed:
            problems.append(f"rule {rule} not run by the density deck")
            continue
        if not item or item["status"] == "pass":
            verdict = "pass"
        elif "pending" in item and rule == DENSITY_OPEN_RULE:
            verdict = "open"
            opened.append(f"{rule}, {figure}")
        else:
            verdict = "FAIL"
            failed.append(f"{rule}, {figure}")
        lines.append(f"density {rule:<9} {figure:<48} {verdict}")

    misses = problems + [f"failed: {rule}" for rule in failed]
    if not misses and drc["status"] not in ("pass", "open"):
        misses.append(f"drc check {drc['status']}")
    name = out_dir.name
    if misses:
        return "fail", f"{name}: {'; '.join(misses)}", lines
    passed = len(lines) - len(opened)
    if opened:
        return "open", f"{name} open on {opened[0]}, listed in signoff/pending; {passed} other density rules pass", lines
    return "pass", f"{name}: all {passed} density rules pass", lines


def final_verdict(results, rows, open_steps):
    """(verdict line, exit status): PASS, OPEN when every miss is listed as open, else FAIL"""
    missed = [step for step, (passed, _) in results.items() if not passed]
    opened = [step for step in missed if step in rows or step in open_steps]
    stale = [step for step in rows if step in results and results[step][0]]
    if len(opened) < len(missed) or stale:
        return "SIGN-OFF FAIL", 1
    if opened:
        return f"SIGN-OFF OPEN: {', '.join(opened)} listed as open", 0
    return "SIGN-OFF PASS", 0


def idle_outcome(report_path, window_status, window_line):
    """(passed, text) of the idle variant: its power and drop checks, its figures and its window's idle check"""
    passed, text = signoff_outcome(report_path, ["power", "ir"])
    if report_path.is_file():
        report = json.loads(report_path.read_text())
        power = report.get("figures", {}).get("power_mw")
        drops = [f"{item['name'][5:]} {item['text'].split(' (')[0].replace(' %', '%')}"
                 for item in report["checks"].get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
        if power is not None:
            text += f"; idle power {power:.2f} mW" + (f", drop {', '.join(drops)}" if drops else "")
    window_passed = window_status == 0 and window_line.startswith("idle window: PASS")
    text += f"; {window_line or f'window check exit {window_status}, no verdict line'}"
    return passed and window_passed, text


def design_source(description, name):
    """The one RTL file of a design description with this file name, else None"""
    try:
        files = json.loads((ROOT / description).read_text())["files"]
    except (OSError, ValueError, KeyError):
        return None
    found = [path for path in files if Path(path).name == name]
    return found[0] if len(found) == 1 else None


def compare_taps(config_path, taps_path):
    """The configuration's power sources against the taps that the power grid stage wrote"""
    if not taps_path.is_file():
        return False, f"no {taps_path}"
    configured = tomllib.loads(config_path.read_text()).get("power", {}).get("sources", {})
    placed = tomllib.loads(taps_path.read_text()).get("sources", {})
    if not placed:
        return False, f"{taps_path} lists no sources"
    differ = [net for net in sorted(set(configured) | set(placed)) if configured.get(net) != placed.get(net)]
    if differ:
        return False, f"power.sources of {', '.join(differ)} in {config_path} differ from {taps_path}"
    return True, f"{sum(len(points) for points in placed.values())} taps of {', '.join(sorted(placed))} as placed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/organza_icr.toml")
    parser.add_argument("--shift-config", default="signoff/organza_icr_shift.toml")
    parser.add_argument("--peak-config", default="signoff/organza_icr_peak.toml")
    parser.add_argument("--idle-config", default="signoff/organza_icr_idle.toml")
    parser.add_argument("--density-config", default="signoff/organza_icr_density.toml")
    parser.add_argument("--density-gds", default="", help="GDS for the density step; default the configuration's")
    parser.add_argument("--design", default="design.json", help="design description of the RTL")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="entry of [vars] for every sign-off run, as the sign-off command's -D")
    parser.add_argument("--out", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--work", default="build/organza_icr/own", help="folder of the own checks")
    parser.add_argument("--layout-exe", default="", help="layout program that runs OpenROAD scripts")
    parser.add_argument("--floorplan-def", default="build/organza_icr/layout/1_floorplan.def")
    parser.add_argument("--final-def", default="build/organza_icr/layout/final.def")
    parser.add_argument("--final-netlist", default="build/organza_icr/layout/final.v")
    parser.add_argument("--taps", default="build/organza_icr/layout/power_taps.toml")
    parser.add_argument("--sdc", default="flow/constraints/func.sdc")
    parser.add_argument("--spef", help="slow-corner parasitics; default the main sign-off run's")
    parser.add_argument("--scan-sim", default="", help="command of the scan simulation of the final netlist")
    parser.add_argument("--scan-sim-timed", default="",
                        help="command of the scan simulation of the final netlist with routed delays")
    parser.add_argument("--equivalence", default="", help="command of the equivalence proof of the final netlist")
    parser.add_argument("--settling-report", help="report of the scan enable settling step; default in --work")
    parser.add_argument("--random-start", default="", help="command of the random start runs of the final netlist")
    parser.add_argument("--long-nets", default="",
                        help="command of the long-net check of a metal-only change's binding")
    parser.add_argument("--steps", nargs="*", choices=STEPS, default=list(STEPS), help="run only these steps")
    args = parser.parse_args()

    start = time.monotonic()
    work = (ROOT / args.work).resolve()
    log_dir = work / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    main_out = Path(args.out) / Path(args.config).stem
    shift_out = Path(args.out) / Path(args.shift_config).stem
    peak_out = Path(args.out) / Path(args.peak_config).stem
    idle_out = Path(args.out) / Path(args.idle_config).stem
    spef = args.spef or str(main_out / "parasitics" / "slow_1p08V_125C.spef")
    own = [sys.executable]
    defines = [word for entry in args.define for word in ("-D", entry)]
    results = {}
    open_steps = set()

    def record(step, passed, text):
        results[step] = (passed, text)
        print(f"step {step}: {'PASS' if passed else 'FAIL'}, {text}", flush=True)

    def own_step(step, arguments, prefix):
        status, lines = run(step, [*own, *arguments], log_dir)
        line = last_verdict(lines, prefix) or f"exit {status}, no verdict line"
        record(step, status == 0, line)

    steps = list(args.steps)
    if "long_nets" in steps and not args.long_nets:
        # Only a metal-only change has a binding whose nets this step reads
        steps.remove("long_nets")
        print("step long_nets: not applicable, the layout has no spare binding (no --long-nets command)", flush=True)
    for step in steps:
        if step == "signoff":
            run(step, ["signoff", "run", args.config, *defines, "--out", str(main_out)], log_dir)
            record(step, *signoff_outcome(ROOT / main_out / "report.json", None))
            # An OPEN verdict: every miss is on the sign-off command's pending list
            if results[step][1].startswith("verdict OPEN"):
                open_steps.add(step)
        elif step == "signoff_shift":
            run(step, ["signoff", "run", args.shift_config, *defines, "--only", "power,ir", "--out", str(shift_out)],
                log_dir)
            record(step, *signoff_outcome(ROOT / shift_out / "report.json", ["power", "ir"]))
        elif step == "signoff_peak":
            run(step, ["signoff", "run", args.peak_config, *defines, "--only", "power,ir", "--out", str(peak_out)], log_dir)
            record(step, *signoff_outcome(ROOT / peak_out / "report.json", ["power", "ir"]))
        elif step == "idle":
            run(step, ["signoff", "run", args.idle_config, *defines, "--only", "power,ir", "--out", str(idle_out)], log_dir)
            sequencer = design_source(args.design, "pass_sequencer.sv")
            if not sequencer:
                record(step, False, f"{args.design} names no single pass_sequencer.sv for the window check")
                continue
            status, lines = run("idle_window", [*own, HERE / "idle_window.py", "--run", idle_out,
                                                "--config", args.idle_config, "--rtl", sequencer], log_dir)
            record(step, *idle_outcome(ROOT / idle_out / "report.json", status, last_verdict(lines, "idle window: ")))
        elif step == "density":
            density_out = Path(args.out) / Path(args.density_config).stem
            command = ["signoff", "run", args.density_config, *defines, "--only", "drc", "-j", "4", "--out",
                       str(density_out)]
            if args.density_gds:
                command += ["-D", f"final_gds={args.density_gds}"]
            run(step, command, log_dir)
            state, text, lines = density_outcome(ROOT / density_out)
            for line in lines:
                print(f"  {line}", flush=True)
            record(step, state == "pass", text)
            if state == "open":
                open_steps.add(step)
        elif step == "power_taps":
            # Every configuration that judges a drop carries its own copy of the taps
            outcomes = [compare_taps(ROOT / config, ROOT / args.taps)
                        for config in (args.config, args.shift_config, args.peak_config, args.idle_config)]
            failed = [text for passed, text in outcomes if not passed]
            record(step, not failed, "; ".join(failed) if failed else f"{outcomes[0][1]}, in all four configurations")
        elif step == "four_state_rtl":
            own_step(step, [HERE / "four_state_sim.py", "--work", work / "four_state_rtl", "--design", args.design],
                     "four-state: ")
        elif step == "four_state_final":
            own_step(step, [HERE / "four_state_sim.py", "--work", work / "four_state_final",
                            "--netlist", args.final_netlist], "four-state: ")
        elif step == "dump_floorplan":
            own_step(step, [HERE / "layout_targets.py", "dump", "--exe", args.layout_exe, "--def", args.floorplan_def,
                            "--out", work / "floorplan.dump"], "own ")
        elif step == "dump_final":
            own_step(step, [HERE / "layout_targets.py", "dump", "--exe", args.layout_exe, "--def", args.final_def,
                            "--sdc", args.sdc, "--spef", spef, "--out", work / "final.dump"], "own ")
        elif step == "utilization":
            own_step(step, [HERE / "layout_targets.py", "utilization", "--floorplan", work / "floorplan.dump",
                            "--final", work / "final.dump"], "own ")
        elif step in ("group_skew", "hold_area", "sram_clock"):
            own_step(step, [HERE / "layout_targets.py", step.replace("_", "-"), work / "final.dump"], "own ")
        elif step == "scan_enable_settling":
            own_step(step, [HERE / "scan_enable_settling.py", "--exe", args.layout_exe, "--def", args.final_def,
                            "--spef", spef, "--liberty-copies", main_out / "liberty",
                            "--out", args.settling_report or work / "scan_enable_settling.rpt"], "own ")
        elif step == "scan_sim":
            if not args.scan_sim:
                record(step, False, "no scan simulation command given (--scan-sim)")
                continue
            status, lines = run(step, args.scan_sim, log_dir)
            record(step, status == 0, last_verdict(lines, "scan simulation:") or f"exit {status}")
        elif step == "scan_sim_timed":
            if not args.scan_sim_timed:
                record(step, False, "no timed scan simulation command given (--scan-sim-timed)")
                continue
            status, lines = run(step, args.scan_sim_timed, log_dir)
            verdicts = [line for line in lines if line.startswith("timed scan simulation:")]
            record(step, status == 0 and len(verdicts) > 0, "; ".join(verdicts) or f"exit {status}")
        elif step == "equivalence_final":
            if not args.equivalence:
                record(step, False, "no equivalence command given (--equivalence)")
                continue
            status, lines = run(step, args.equivalence, log_dir)
            record(step, status == 0, last_verdict(lines, "equivalence:") or f"exit {status}")
        elif step == "netlist_random_start":
            if not args.random_start:
                record(step, False, "no random start command given (--random-start)")
                continue
            status, lines = run(step, args.random_start, log_dir)
            line = last_verdict(lines, "own netlist_random_start:")
            record(step, status == 0 and ": PASS" in line, line or f"exit {status}, no verdict line")
        elif step == "long_nets":
            status, lines = run(step, args.long_nets, log_dir)
            line = last_verdict(lines, "own long_nets:")
            record(step, status == 0 and ": PASS" in line, line or f"exit {status}, no verdict line")

    rows = own_rows(Path(args.config).stem)
    print(f"\nsign-off summary, {time.monotonic() - start:.0f} s, logs in {log_dir}")
    for step, (passed, text) in results.items():
        note = ""
        if not passed and step in rows:
            note = f" [listed as open: {rows[step]}]"
        elif not passed and step in open_steps:
            note = " [open: every miss is on the pending list]"
        print(f"  {'PASS' if passed else 'FAIL'}  {step:<20} {text}{note}")
    for step in rows:
        if step in results and results[step][0]:
            print(f"  the pending row own:{step} covers a step that passed: remove the row")
    passed_count = sum(1 for passed, _ in results.values() if passed)
    print(f"sign-off: {passed_count} of {len(results)} steps passed")
    verdict, status = final_verdict(results, rows, open_steps)
    print(verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
