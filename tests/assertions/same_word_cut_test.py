"""Same-word check of the a-posteriori store, on the store and on a cut copy"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MESSAGE = "a read and a write met on one address of a-posteriori macro"
STORE = "rtl/app_store.sv"

# The cut drops the same-word wait, so that a held lane write goes to its
# macro in the cycle of the read it meets
CUT_FROM = "(lane_write_select[i][lane] & !meets_read[lane])"
CUT_TO = "lane_write_select[i][lane]"


def copy_tree(work):
    """The RTL, the unit benches and the model, as the decoder unit bench reads them"""
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("rtl", "model", "tests/unit"):
        shutil.copytree(ROOT / folder, work / folder, ignore=shutil.ignore_patterns("__pycache__"))
    return work


def run_bench(tree, bench):
    command = [sys.executable, "tests/unit/decoder/run.py", "--only", bench, "--build", str(tree / "build")]
    print(f"run {' '.join(command[1:])} in {tree}", flush=True)
    result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=1200)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "same_word_cut"))
    parser.add_argument("--bench", default="single", help="decoder unit bench whose lane traffic meets its writes")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    failed = 0

    # Uncut: the bench passes and the check stays silent
    tree = copy_tree(work / "plain")
    status, lines = run_bench(tree, args.bench)
    fired = [line for line in lines if MESSAGE in line]
    if status == 0 and not fired:
        print("pass uncut: the bench passes and the same-word check stays silent", flush=True)
    else:
        failed += 1
        print(f"FAIL uncut: exit {status}, {len(fired)} same-word reports", flush=True)
        for line in (fired or lines[-6:])[:6]:
            print(f"  {line}")

    # Cut: the held write goes out with the read it meets
    tree = copy_tree(work / "cut")
    store = tree / STORE
    text = store.read_text()
    if text.count(CUT_FROM) != 1:
        sys.exit(f"the cut does not apply: {CUT_FROM} is not in {STORE} exactly once")
    store.write_text(text.replace(CUT_FROM, CUT_TO))
    print(f"cut {STORE}: the lane write enable no longer waits for the same-word check", flush=True)
    status, lines = run_bench(tree, args.bench)
    fired = [line for line in lines if MESSAGE in line]
    if fired:
        print(f"pass cut: the same-word check fired: {fired[0].strip()}", flush=True)
    else:
        failed += 1
        print(f"FAIL cut: the same-word check did not fire (exit {status})", flush=True)
        for line in lines[-6:]:
            print(f"  {line}")

    print(f"{2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
