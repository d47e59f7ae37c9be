"""Each clock multiplexer must pass its test clock in the shift run"""

import argparse
import json
import re
import sys
from pathlib import Path

from monitored_bench import ROOT, run_monitored

MONITOR = ROOT / "tests" / "gates" / "test_clock_monitor.sv"
MUX_FILE = "rtl/clock_mux.sv"
RUN = "+case=shift"
LINE = re.compile(r"test clock: (\S+)\.test_clock_monitor gave (\d+) of (\d+) edges in test mode")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "test_clocks"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--stuck", action="store_true",
                        help="tie the multiplexers' test clock input to 1, to see the check fail")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Tie the test clock input to 1 on a copy of the wrapper
    replacements = {}
    if args.stuck:
        text = (ROOT / MUX_FILE).read_text()
        tied, count = re.subn(r"\.A1\s*\(\s*test_clk\s*\)", ".A1 (1'b1)", text)
        if count != 1:
            sys.exit(f"test clocks: FAIL, '.A1 (test_clk)' found {count} times in {MUX_FILE}, expected once")
        copy = work / Path(MUX_FILE).name
        copy.write_text(tied)
        replacements[MUX_FILE] = str(copy)
        print(f"test clocks: test_clk input of {MUX_FILE} tied to 1", flush=True)

    # Build and run the shift case with a monitor on every multiplexer
    muxes = run_monitored(design, work, args.jobs, replacements, MONITOR, RUN, "test clock", LINE)

    # Judge each multiplexer by its edges in test mode
    for name, (passed, offered) in sorted(muxes.items()):
        print(f"  {name}: {passed} of {offered} test clock edges passed in test mode")
    wrong = sorted(name for name, (passed, offered) in muxes.items() if offered == 0 or passed != offered)
    if wrong:
        sys.exit(f"test clocks: FAIL, {len(wrong)} of {len(muxes)} multiplexers did not pass every test clock "
                 f"edge, or had none: {', '.join(wrong)}")
    print(f"test clocks: PASS, each of {len(muxes)} multiplexers passed its test clock")


if __name__ == "__main__":
    main()
