#!/usr/bin/env python3
"""Bad-input test of the netlist random start run"""

import argparse
import re
import sys
from pathlib import Path

from bad_input import Cases

HERE = Path(__file__).resolve().parent

# The second flop of the sample reset synchronizer. With its reset pin tied
# high it clears only at the next sample edge, one cycle into every reset.
CUT_FLOP = r"\u_reset_sample.stage2"


def cut_reset(netlist, target):
    """Copy the netlist with the reset pin of CUT_FLOP tied high"""
    text = netlist.read_text()
    instance = re.compile(rf"^\s*sg13g2_\w+\s+{re.escape(CUT_FLOP)}\S*\s*\(.*?\);", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"random start test: FAIL, {len(found)} instances named {CUT_FLOP} in {netlist}, expected one")
    block, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", found[0].group(0))
    if count != 1:
        sys.exit(f"random start test: FAIL, {CUT_FLOP} in {netlist} has {count} RESET_B pins, expected one")
    target.write_text(text[:found[0].start()] + block + text[found[0].end():])
    print(f"random start test: {target} has {CUT_FLOP} with RESET_B tied high", flush=True)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    cases = Cases(HERE / "netlist_random_start.py", "random start test")

    # Break the inputs
    cases.run("missing_netlist", ["--netlist", work / "absent.v", "--seeds", 1, "--work", work / "absent"], False,
              "no netlist")
    unfinished = work / "unfinished.v"
    text = netlist.read_text()
    unfinished.write_text(text[:text.rindex("endmodule")])
    cases.run("netlist_without_endmodule", ["--netlist", unfinished, "--seeds", 1, "--work", work / "unfinished"],
              False, "build failed")

    # Cut the reset of one synchronizer flop
    cut = cut_reset(netlist, work / "reset_cut.v")
    cases.run("sample_synchronizer_reset_cut", ["--netlist", cut, "--seeds", args.seeds, "--work", work / "reset_cut"],
              False, "s_axis_tready high in sample cycle 1 of a reset")
    return cases.verdict()


if __name__ == "__main__":
    sys.exit(main())
