#!/usr/bin/env python3
"""Bad-input test of the four-state reset simulation"""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RUNNER = HERE / "four_state_sim.py"

# The output unit's reset of m_axis_tlast, taken out of a copy of the RTL
RESET_FILE = "rtl/output_unit.sv"
RESET_LINE = "      m_axis_tlast <= 1'b0;\n"


def run(name, work, arguments, expect_pass, says):
    command = [sys.executable, str(RUNNER), "--work", str(work / name), *arguments]
    print(f"test {name}: {' '.join(command[2:])}", flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    verdict = lines[-1] if lines else "(no output)"
    passed = result.returncode == 0 and "four-state: PASS" in verdict
    caught = result.returncode != 0 and any(says in line for line in lines)
    good = passed if expect_pass else caught
    wanted = "a pass" if expect_pass else f"a failure that says '{says}'"
    print(f"test {name}: {'ok' if good else 'WRONG'}, expected {wanted}, got: {verdict}", flush=True)
    if not good:
        for line in lines[-15:]:
            print(f"  {line}")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for run-time files")
    parser.add_argument("--netlist", help="also run the netlist, clean and with the core reset left out")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Remove one reset from a copy of the RTL
    text = (ROOT / RESET_FILE).read_text()
    if text.count(RESET_LINE) != 1:
        print(f"test: FAIL, {RESET_FILE} holds '{RESET_LINE.strip()}' {text.count(RESET_LINE)} times, expected once")
        return 1
    broken = work / "output_unit_no_tlast_reset.sv"
    broken.write_text(text.replace(RESET_LINE, ""))

    results = [
        run("rtl", work, [], True, ""),
        run("rtl_core_reset_unasserted", work, ["+skip_reset=core"], False, "unknown after reset"),
        run("rtl_tlast_reset_removed", work, ["--replace", f"{RESET_FILE}={broken}"], False,
            "unknown after reset: m_axis_tlast"),
    ]
    if args.netlist:
        results += [
            run("netlist", work, ["--netlist", args.netlist], True, ""),
            run("netlist_core_reset_unasserted", work, ["--netlist", args.netlist, "+skip_reset=core"], False,
                "unknown after reset"),
        ]

    wrong = results.count(False)
    print(f"four-state test: {len(results) - wrong} of {len(results)} as expected")
    print("four-state test: PASS" if not wrong else "four-state test: FAIL")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
