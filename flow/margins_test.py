#!/usr/bin/env python3
"""Bad-input test of the margin report"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run(folder, *options):
    result = subprocess.run([sys.executable, str(HERE / "margins.py"), str(folder), *map(str, options)],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: margins_test.py SIGNOFF_FOLDER [SETTLING_REPORT]")
    source = Path(sys.argv[1])
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        # Copy the timing tables as links, then break one at a time
        cases = {
            "a table missing": lambda table: table.unlink(),
            "a row of unknown kind": lambda table: table.write_text(table.read_text() + "bogus\trow\n"),
            "a short slack row": lambda table: table.write_text(table.read_text() + "slack\tmax\tsetup\n"),
        }
        for name, breaker in cases.items():
            copy = Path(work) / name.replace(" ", "_")
            shutil.copytree(source / "timing", copy / "timing", ignore=shutil.ignore_patterns("*.log", "audit*"))
            breaker(copy / "timing" / "capture" / "fast_1p32V_m40C" / "sta.tsv")
            status, lines = run(copy)
            verdict = "refused" if status != 0 else "ACCEPTED"
            print(f"margins test: {name}: {verdict}, {lines[-1] if lines else ''}", flush=True)
            failures += status == 0
    status, lines = run(source)
    print(f"margins test: the intact tables: {'read' if status == 0 else 'FAILED'}")
    failures += status != 0

    # Break copies of the settling report
    if len(sys.argv) == 3:
        report = Path(sys.argv[2])
        text = report.read_text() if report.is_file() else ""
        with tempfile.TemporaryDirectory() as work:
            cases = {
                "a settling report missing": None,
                "a settling edge row missing": "".join(line for line in text.splitlines(True)
                                                       if not line.startswith("edge\ttest_mode\tfall")),
                "a settling arrival unparsed": text.replace("edge\tscan_en\trise\t", "edge\tscan_en\trise\tx", 1),
            }
            for name, broken in cases.items():
                copy = Path(work) / f"{name.replace(' ', '_')}.rpt"
                if broken is not None:
                    copy.write_text(broken)
                status, lines = run(source, "--settling", copy)
                verdict = "refused" if status != 0 else "ACCEPTED"
                print(f"margins test: {name}: {verdict}, {lines[-1] if lines else ''}", flush=True)
                failures += status == 0
        status, lines = run(source, "--settling", report)
        print(f"margins test: the intact settling report: {'read' if status == 0 else 'FAILED'}")
        failures += status != 0
    print(f"margins test: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
