#!/usr/bin/env python3
"""Idle check of a power window"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<high>\S+)\}')
WINDOW_NOTE = re.compile(r"activity is counted from (\S+) to (\S+) ns")
CORE_CLOCK_LINE = re.compile(r"SIGNOFF clock core_clk (\S+)")


class Failure(Exception):
    pass


def read(path, what):
    if not path.is_file():
        raise Failure(f"no {what} {path}")
    return path.read_text()


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed {what}: {text!r}") from None


def idle_code(rtl_path, state_type):
    """(width, value) of the IDLE member of the state enum"""
    code = re.sub(r"//[^\n]*", "", read(rtl_path, "RTL file"))
    found = re.search(r"typedef\s+enum\s+logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*\{([^}]*)\}\s*" + state_type + r"\s*;",
                      code)
    if not found:
        raise Failure(f"no enum {state_type} in {rtl_path}")
    width = int(found[1]) + 1
    value = -1
    for member in found[2].split(","):
        parts = re.fullmatch(r"\s*(\w+)\s*(?:=\s*(?:\d*'([bdh]))?([0-9a-fA-F_]+))?\s*", member)
        if not parts:
            raise Failure(f"unparsed member {member.strip()!r} of {state_type} in {rtl_path}")
        if parts[3] is None:
            value += 1
        else:
            value = int(parts[3].replace("_", ""), {"b": 2, "h": 16}.get(parts[2], 10))
        if parts[1] == "IDLE":
            return width, value
    raise Failure(f"{state_type} in {rtl_path} has no member IDLE")


def read_activity(path):
    """Transitions a second and share of time high of every pin and port"""
    activity = {}
    for line_number, line in enumerate(read(path, "activity file").splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = ACTIVITY_LINE.fullmatch(line)
        if not found:
            raise Failure(f"{path} line {line_number}: unparsed line")
        name = re.sub(r"\\(.)", r"\1", found["name"])
        activity[name] = (number(found["rate"], f"rate of {name}"), number(found["high"], f"share high of {name}"))
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def counted_window(report_path):
    """The window that the power check counted, from its note"""
    report = json.loads(read(report_path, "sign-off report"))
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Failure(f"{report_path} has no power check")
    for note in power.get("notes", []):
        if found := WINDOW_NOTE.search(note):
            return number(found[1], "window start"), number(found[2], "window end")
    raise Failure(f"{report_path}: the power check gives no window")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--config", help="its configuration, whose window must be times")
    parser.add_argument("--rtl", default="rtl/pass_sequencer.sv")
    parser.add_argument("--register", default="u_sequencer.state", help="state register in the final netlist")
    parser.add_argument("--state-type", default="state_t")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        start, end = counted_window(run / "report.json")
        length = end - start
        print(f"idle window: the power check counted {start:g} to {end:g} ns", flush=True)

        # Compare with the configuration's window
        if args.config:
            power = tomllib.loads(read(Path(args.config), "configuration")).get("power", {})
            asked = [power.get(key) for key in ("from_ns", "to_ns")]
            if not all(isinstance(time, (int, float)) for time in asked):
                raise Failure(f"power.from_ns and power.to_ns of {args.config} are {asked}, not times")
            if abs(asked[0] - start) > 0.001 or abs(asked[1] - end) > 0.001:
                raise Failure(f"the counted window differs from {args.config}'s {asked[0]:g} to {asked[1]:g} ns")

        # Check the bench run
        log = read(run / "activity/run.log", "run log")
        if not re.search(r"^BENCH PASS$", log, re.M):
            raise Failure(f"the bench run in {run / 'activity/run.log'} did not pass")
        case = re.search(r"^case \S+: .*$", log, re.M)
        print(f"idle window: {case[0] if case else 'the run log names no case'}", flush=True)
        clock = CORE_CLOCK_LINE.search(log)
        if not clock:
            raise Failure(f"{run / 'activity/run.log'} gives no core_clk period")
        period = number(clock[1], "core_clk period")

        # Count the core cycles of the window
        activity = read_activity(run / "activity/activity.tcl")
        if "core_clk" not in activity:
            raise Failure("the activity has no core_clk port")
        cycles = activity["core_clk"][0] * length * 1e-9 / 2
        if abs(cycles - length / period) > 1:
            raise Failure(f"core_clk makes {cycles:.1f} cycles in the window, not {length / period:.1f}")
        cycles = round(cycles)
        print(f"idle window: {cycles} core cycles at {period:g} ns", flush=True)

        # Hold each state bit at the IDLE code
        width, idle = idle_code(ROOT / args.rtl, args.state_type)
        print(f"idle window: IDLE is {width}'b{idle:0{width}b} in {args.rtl}", flush=True)
        pattern = re.compile(re.escape(args.register) + r"\[(\d+)\](\$\S*)?\.Q")
        bits = {}
        for name, values in activity.items():
            if found := pattern.fullmatch(name):
                bits.setdefault(int(found[1]), []).append((name, values))
        faults = []
        for bit in range(width):
            if bit not in bits:
                raise Failure(f"no register output for {args.register}[{bit}] in the activity")
            level = idle >> bit & 1
            for name, (rate, high) in bits.pop(bit):
                if rate != 0 or high != level:
                    toggles = round(rate * length * 1e-9)
                    faults.append(f"{name} toggles {toggles} time{'' if toggles == 1 else 's'} and is high "
                                  f"{high:.2%} of the window, where IDLE holds it at {level}")
        if bits:
            raise Failure(f"{args.register} has bits {sorted(bits)} beyond the enum's {width}")

        # Keep the result stream quiet
        if activity.get("m_axis_tvalid") != (0, 0):
            rate, high = activity.get("m_axis_tvalid", (None, None))
            faults.append(f"m_axis_tvalid is not low throughout (rate {rate}, high {high})")
        if faults:
            for fault in faults:
                print(f"idle window: {fault}", flush=True)
            raise Failure(f"the window from {start:g} to {end:g} ns is not idle")
    except Failure as failure:
        print(f"idle window: FAILED, {failure}", flush=True)
        return 1

    print(f"idle window: PASS, the pass sequencer is idle at all {cycles} core cycles from {start:g} to {end:g} ns"
          " and no result word is offered", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
