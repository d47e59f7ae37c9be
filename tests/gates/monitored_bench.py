"""The top-level bench with one monitor module bound in, and the monitors' report lines"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
import run_bench_assertions as bench  # noqa: E402


def run_monitored(design, work, jobs, replacements, monitor, run, label, pattern):
    """Build and run once; exit on a failed run, else return each instance's counts from its report"""
    period = design["clocks"][0]["period_ns"]
    program = bench.build(design, work, jobs, replacements=replacements, extra=[monitor])
    print(f"{label}: run {run}", flush=True)
    try:
        result = subprocess.run([str(program)] + run.split() + [f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit(f"{label}: FAIL, the bench run timed out after 600 s")
    lines = (result.stdout + result.stderr).strip().splitlines()
    (work / "run.log").write_text("\n".join(lines) + "\n")

    # The monitors report after the bench's verdict, which must be a pass
    reports = [line for line in lines if line.startswith(f"{label}:")]
    bench_lines = [line for line in lines if not line.startswith("- ") and line not in reports]
    faults = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line]
    verdict = bench_lines[-1].strip() if bench_lines else ""
    if result.returncode != 0 or faults or verdict != "BENCH PASS":
        shown = faults or bench_lines[-3:]
        sys.exit(f"{label}: FAIL, the bench run failed (exit {result.returncode}): {' | '.join(shown)}")
    if not reports:
        sys.exit(f"{label}: FAIL, no monitor reported; is the bind in the build?")
    counts = {}
    for line in reports:
        match = pattern.search(line)
        if not match:
            sys.exit(f"{label}: FAIL, unparsed line: {line}")
        counts[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    return counts
