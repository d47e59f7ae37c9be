#!/usr/bin/env python3
"""Test of the clock gating and power split reports on broken inputs"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def gate_statements(text):
    """Clock gate instance statements of a netlist: start, end, master, name and connections"""
    found = []
    for match in re.finditer(r"\n\s*(sg13g2_\w*lgcp\w*) (\S+)\s*\((.*?)\);", text, re.S):
        found.append((match.start(), match.end(), match.group(1), match.group(2), match.group(3)))
    if not found:
        raise RuntimeError("no clock gate statement in the netlist to break")
    return found


def break_netlist(case, text):
    """A copy of the netlist text with one fault"""
    gates = gate_statements(text)
    if case == "gate_removed":
        start, end, *_ = gates[0]
        return text[:start] + text[end:]
    if case == "gate_unknown":
        return re.sub(r"\bsg13g2_(\w*)lgcp_1\b", r"sg13g2_\1lgcp_9", text)
    if case == "gates_bypassed":
        # Each gate becomes a buffer from its clock to its gated clock
        pieces = []
        position = 0
        for start, end, master, name, body in gates:
            clock = re.search(r"\.CLK\(([^()]*)\)", body).group(1)
            gated = re.search(r"\.GCLK\(([^()]*)\)", body).group(1)
            pieces.append(text[position:start])
            pieces.append(f"\n sg13g2_buf_1 {name} (.A({clock}),\n    .X({gated}));")
            position = end
        pieces.append(text[position:])
        return "".join(pieces)
    if case == "mux_select":
        mux = re.search(r"(\\u_clock_group0\.mux\s*\(.*?\.S\()([^()]*)(\))", text, re.S)
        if not mux:
            raise RuntimeError("no u_clock_group0.mux in the netlist to break")
        return text[:mux.start(2)] + "core_rst_n" + text[mux.end(2):]
    if case == "truncated":
        return text[:len(text) // 2]
    raise RuntimeError(f"unknown case {case}")


def break_report(case, report):
    power = report["checks"]["power"]
    if case == "power_no_groups":
        for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            power["figures"].pop(key, None)
    elif case == "power_not_run":
        del report["checks"]["power"]
    elif case == "power_failed":
        power["status"] = "fail"
    return report


# Each case, the script it runs and the text of its failure (None: it must pass)
CASES = [
    ("netlist", "none", None),
    ("netlist", "gate_removed", "reaches the undriven net"),
    ("netlist", "gate_unknown", "is in no Liberty file"),
    ("netlist", "gates_bypassed", "no clock gate cell"),
    ("netlist", "mux_select", "is selected by core_rst_n, not test_mode"),
    ("netlist", "truncated", "no endmodule"),
    ("netlist", "missing", "cannot read the netlist"),
    ("power", "none", None),
    ("power", "power_no_groups", "gives no clock_power_mw"),
    ("power", "power_not_run", "holds no power check"),
    ("power", "power_failed", "did not pass"),
    ("power", "missing", "cannot read the sign-off report"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--work", required=True, help="folder for the broken copies and logs")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    print("clock_gating_test: each broken input must stop its report, the unbroken ones must pass", flush=True)
    netlist_text = Path(arguments.netlist).read_text()
    report = json.loads(Path(arguments.report).read_text())
    passed = failed = 0
    for script, case, expected in CASES:
        name = f"{script}_{case}"
        log = work / f"{name}.log"
        source = Path(arguments.netlist if script == "netlist" else arguments.report)
        target = work / (f"{name}.v" if script == "netlist" else f"{name}.json")
        target.unlink(missing_ok=True)
        try:
            if case == "none":
                target = source
            elif script == "netlist" and case != "missing":
                target.write_text(break_netlist(case, netlist_text))
            elif script == "power" and case != "missing":
                target.write_text(json.dumps(break_report(case, json.loads(json.dumps(report)))))
        except RuntimeError as error:
            print(f"FAIL {name}: {error}", flush=True)
            failed += 1
            continue
        if script == "netlist":
            command = [sys.executable, str(HERE / "clock_gating.py"), str(target)]
            command += [item for path in arguments.liberty for item in ("--liberty", path)]
            stop = "CLOCK GATING FAIL"
        else:
            command = [sys.executable, str(HERE / "power_split.py"), str(target)]
            stop = "POWER SPLIT FAIL"
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        lines = log.read_text().splitlines()
        stops = [line for line in lines if line.startswith(stop)]
        if expected:
            good = code != 0 and any(expected in line for line in stops)
            detail = stops[0] if stops else f"exit {code}, no '{stop}' line"
        else:
            good = code == 0 and not stops
            detail = f"exit {code}" + (f", {stops[0]}" if stops else "")
        if target != source:
            target.unlink(missing_ok=True)
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail} (log {log})", flush=True)
    print(f"clock_gating_test: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
