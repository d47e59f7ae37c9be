#!/usr/bin/env python3
"""The asynchronous reset check on netlists with one register's reset tied off"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# The registers of the never-reset mutants M1, M2 and M5 (design review,
# Mutant survivors), one bit each where the register is a vector
REGISTERS = (
    "u_lane1.backward_apriori[0]$_DFFE_PP0P_",
    "u_decoder.g_row[12].row.min_index[0]$_DFFE_PP0P_",
    "u_lane0.regen.out_valid$_DFF_PP0_",
)


def tie_reset(text, instance):
    """The netlist with the instance's RESET_B tied high, as synthesis builds a register without reset"""
    pattern = re.compile(r"(^\s*sg13g2_\w+\s+" + re.escape("\\" + instance) + r"\s*\((?:[^;]*?))\.RESET_B\([^)]*\)",
                         flags=re.M | re.S)
    changed, count = pattern.subn(r"\1.RESET_B(1'b1)", text, count=1)
    if count != 1:
        raise ValueError(f"no RESET_B pin of {instance} in the netlist")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    caught = 0
    for number, instance in enumerate(REGISTERS, 1):
        try:
            broken = tie_reset(text, instance)
        except ValueError as error:
            print(f"async-reset break test: FAIL, {error}")
            return 1
        folder = work / f"break_{number}"
        folder.mkdir(exist_ok=True)
        netlist = folder / "netlist.v"
        netlist.write_text(broken)
        print(f"async-reset break test: {instance} with its reset tied high", flush=True)
        result = subprocess.run([sys.executable, str(HERE / "async_reset.py"), "--netlist", str(netlist),
                                 "--work", str(folder)], capture_output=True, text=True)
        lines = result.stdout.splitlines()
        named = any(line == f"async-reset: unknown after the reset: {instance}" for line in lines)
        if result.returncode != 0 and named:
            caught += 1
            print(f"async-reset break test: caught, the check failed and named {instance}")
        else:
            print(f"async-reset break test: MISSED, exit {result.returncode}, named {named}")
            print("\n".join(lines[-5:]))
    print(f"async-reset break test: {caught} of {len(REGISTERS)} broken netlists caught")
    if caught != len(REGISTERS):
        print("async-reset break test: FAIL")
        return 1
    print("async-reset break test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
