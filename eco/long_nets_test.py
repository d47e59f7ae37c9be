#!/usr/bin/env python3
"""Long-net check on a binding within the bound, one over it and a broken file"""

import argparse
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "long_nets.py"
HEADER = "logic_net,net,span_um,load_pf,transition_ns\n"
CASES = [
    ("within", HEADER + "a,eco_a,120,0.03,0.5\n_rep0_inner_,eco_rep0_inner,440,0.09,1.9\n", 0),
    ("over", HEADER + "a,eco_a,120,0.03,0.5\ncapture,_04457_,797,0.17,3.7\n", 1),
    ("unparsed", HEADER + "a,eco_a,long,0.03,0.5\n", 1),
    ("empty", HEADER, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, text, expected in CASES:
        path = work / f"{name}.csv"
        path.write_text(text)
        result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
        ok = result.returncode == expected
        failed += not ok
        print(f"long_nets_test: {name}: {'as expected' if ok else 'WRONG'}, exit {result.returncode}: "
              f"{result.stdout.strip()}")
    print(f"long_nets_test: {'PASS' if not failed else 'FAIL'}, {len(CASES) - failed} of {len(CASES)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
