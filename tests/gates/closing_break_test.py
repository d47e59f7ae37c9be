"""The gate closing check on enables held at 1: each run must fail on its gate"""

import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The two gates whose enable the surviving mutants hold at 1
STUCK = {
    "rtl/frame_store.sv:hold": "u_frame_store.gen_macro[0].hold_gate",
    "rtl/gain_estimator.sv:work": "u_gain.work_gate",
}


def run(stuck, instance, work):
    folder = work / stuck.replace("/", "_").replace(":", "_")
    command = [sys.executable, str(ROOT / "tests" / "gates" / "run_gate_closing.py"), "--build", str(folder),
               "--jobs", "2", "--stuck", stuck]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    caught = result.returncode != 0 and any(line.strip() == f"never closed: organza_icr_tb.dut.{instance}"
                                            for line in lines)
    return stuck, caught, lines[-1] if lines else "no output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "gate_closing_break"))
    args = parser.parse_args()
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    print(f"gate closing break test: {len(STUCK)} enables held at 1", flush=True)
    with ThreadPoolExecutor(len(STUCK)) as pool:
        results = list(pool.map(lambda item: run(item[0], item[1], work), STUCK.items()))
    for stuck, caught, last in results:
        print(f"{'caught' if caught else 'MISSED'} {stuck}: {last}")
    missed = [stuck for stuck, caught, _ in results if not caught]
    if missed:
        sys.exit(f"gate closing break test: FAIL, not caught: {', '.join(missed)}")
    print(f"gate closing break test: PASS, all {len(STUCK)} caught")


if __name__ == "__main__":
    main()
