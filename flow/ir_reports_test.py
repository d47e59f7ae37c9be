#!/usr/bin/env python3
"""Bad-input test of the IR drop reports"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run(source, out):
    command = [sys.executable, str(HERE / "ir_reports.py"), str(source), "--workload", "test", "--out", str(out),
               "--note", "make ir-reports-test"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def copy_source(source, copy):
    """Copy the small files, and link the voltage files and the DEF"""
    for folder in ("activity", "ir", "layout"):
        (copy / folder).mkdir(parents=True)
    shutil.copy(source / "report.json", copy / "report.json")
    for name in ("run.log", "run.log.cmd"):
        shutil.copy(source / "activity" / name, copy / "activity" / name)
    for net in ("VDD", "VSS"):
        shutil.copy(source / "ir" / f"{net}.log", copy / "ir" / f"{net}.log")
        (copy / "ir" / f"{net}.voltage.csv").symlink_to((source / "ir" / f"{net}.voltage.csv").resolve())
    (copy / "layout" / "final.def").symlink_to((source / "layout" / "final.def").resolve())


def edit_json(path, change):
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def drop_line(path, start):
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith(start)))


def cut_voltages(copy):
    path = copy / "ir" / "VSS.voltage.csv"
    text = path.resolve().read_text()
    path.unlink()
    path.write_text(text[: text.rindex(",", 0, len(text) - 40)] + "\n")


def remove_ir_check(report):
    del report["checks"]["ir"]
    report["not_run"].append("ir")


def move_window(copy):
    path = copy / "activity" / "run.log.cmd"
    path.write_text(re.sub(r"\+so_to_ns=\S+", "+so_to_ns=1000.0", path.read_text()))


def raise_drop(copy):
    """One VSS node at 20 mV, 1.667% of the supply, with a sign-off item that agrees and passes"""
    path = copy / "ir" / "VSS.voltage.csv"
    lines = path.resolve().read_text().splitlines(True)
    path.unlink()
    fields = lines[1].rstrip("\n").split(",")
    lines[1] = ",".join(fields[:5] + ["0.020000"]) + "\n"
    path.write_text("".join(lines))

    def change(report):
        for item in report["checks"]["ir"]["items"]:
            if item["name"] == "drop/VSS":
                item["text"] = f"1.66667 % (at most 5), 20 mV at {fields[0]} ({fields[3]}, {fields[4]})"
    edit_json(copy / "report.json", change)


def main():
    parser = argparse.ArgumentParser(description="Show that the IR drop report refuses broken sign-off output.")
    parser.add_argument("--source", required=True, type=Path, help="the sign-off command's output folder")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    if not (args.source / "report.json").is_file():
        sys.exit(f"ir reports test: no sign-off output in {args.source}")
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    # Each case: a change to a copy of the sign-off output, and the words the refusal must hold
    cases = {
        "VDD voltage file missing": (lambda copy: (copy / "ir" / "VDD.voltage.csv").unlink(), "no file"),
        "VSS voltage file cut short": (cut_voltages, "fields"),
        "FIGURE busy_to_ns missing": (lambda copy: drop_line(copy / "activity" / "run.log", "FIGURE busy_to_ns"),
                                      "no FIGURE busy_to_ns"),
        "power figure missing": (lambda copy: edit_json(copy / "report.json",
                                                        lambda report: report["figures"].pop("power_mw")),
                                 "no figure power_mw"),
        "verdict missing": (lambda copy: edit_json(copy / "report.json", lambda report: report.pop("verdict")),
                            "no verdict"),
        "verdict FAIL": (lambda copy: edit_json(copy / "report.json", lambda report: report.update(verdict="FAIL")),
                         "verdict FAIL"),
        "ir check not run": (lambda copy: edit_json(copy / "report.json", remove_ir_check), "did not run"),
        "power window not the FIGUREs": (move_window, "is not the bench's"),
        "drop over the limit with a looser bar": (raise_drop, "over 2.0%"),
    }
    failures = 0
    for name, (breaker, expected) in cases.items():
        copy = args.work / name.replace(" ", "_")
        copy_source(args.source, copy)
        breaker(copy)
        status, lines = run(copy, copy / "out")
        last = lines[-1] if lines else ""
        refused = status != 0 and expected in last
        print(f"ir reports test: {name}: {'refused' if refused else 'NOT REFUSED'}, {last}", flush=True)
        failures += not refused

    # The same copy, unbroken
    copy = args.work / "intact"
    copy_source(args.source, copy)
    status, lines = run(copy, copy / "out")
    written = status == 0 and (copy / "out" / "test.rst").is_file()
    print(f"ir reports test: the intact copy: {'reported' if written else 'FAILED'}, {lines[-1] if lines else ''}")
    failures += not written

    print(f"ir reports test: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
