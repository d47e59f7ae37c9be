#!/usr/bin/env python3
"""Bad-input test of the idle window check"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

results = []


def check(name, arguments, want_pass, says=""):
    """Run the check and compare its exit status and verdict line with the expected ones"""
    process = subprocess.run([sys.executable, HERE / "idle_window.py", *map(str, arguments)], cwd=ROOT,
                             capture_output=True, text=True)
    lines = process.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("idle window: ")), "no verdict line")
    good = (process.returncode == 0) == want_pass and verdict.startswith(
        "idle window: PASS" if want_pass else "idle window: FAILED") and says in process.stdout
    wanted = "a pass" if want_pass else f"a failure that says '{says}'"
    print(f"test {name}: {'ok' if good else 'WRONG'}, expected {wanted}, got exit {process.returncode}: {verdict}",
          flush=True)
    if not good:
        print("\n".join(f"  {line}" for line in lines + process.stderr.splitlines()[-5:]), flush=True)
    results.append(good)


def copy_run(source, target, activity=None, log=None, report=None):
    """Copy the files of a sign-off run that the check reads, each optionally changed"""
    (target / "activity").mkdir(parents=True, exist_ok=True)
    for name, change in (("report.json", report), ("activity/run.log", log), ("activity/activity.tcl", activity)):
        if change is None:
            shutil.copyfile(source / name, target / name)
        elif change is not False:
            (target / name).write_text(change((source / name).read_text()))
    return target


def set_activity(name, value):
    """Change the activity line of one pin or port"""
    quoted = re.sub(r"([\[\]$])", r"\\\1", name)
    pattern = re.compile(r'^(set "::so::activity\(' + re.escape(quoted) + r'\)" )\{[^}]*\}$', re.M)

    def change(text):
        changed, count = pattern.subn(lambda found: found[1] + "{" + value + "}", text)
        if count != 1:
            raise SystemExit(f"idle window test: {count} activity lines for {name}")
        return changed
    return change


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run of the idle variant")
    parser.add_argument("--config", default="signoff/organza_icr_idle.toml")
    parser.add_argument("--detect-run", nargs="+", required=True, help="sign-off runs whose windows hold a detection")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    run, work = Path(args.run), Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    config = Path(args.config)
    state0 = r"u_sequencer.state[0]$_DFFE_PP0P_.Q"

    # Real runs: the idle window, and windows that hold a detection
    check("idle_run", ["--run", run, "--config", config], True)
    for detect_run in args.detect_run:
        check(f"detection_window {detect_run}", ["--run", detect_run], False, "is not idle")

    # The check's own inputs missing or cut
    check("no_report", ["--run", work / "none", "--config", config], False, "no sign-off report")
    broken = copy_run(run, work / "no_activity", activity=False)
    check("no_activity", ["--run", broken, "--config", config], False, "no activity file")
    broken = copy_run(run, work / "no_state_bit", activity=lambda text: re.sub(
        r"^set \"::so::activity\(u_sequencer\.state\\\[2\\\]\S*\.Q\)\" .*\n", "", text, flags=re.M))
    check("no_state_bit", ["--run", broken, "--config", config], False, "no register output for u_sequencer.state[2]")
    broken = copy_run(run, work / "unparsed_value", activity=set_activity(state0, "0 low"))
    check("unparsed_value", ["--run", broken, "--config", config], False, "unparsed share high")
    cut = "u_sequencer.state\\[1\\]"
    broken = copy_run(run, work / "cut_activity", activity=lambda text: text[:text.index(cut) + len(cut) + 5])
    check("cut_activity", ["--run", broken, "--config", config], False, "unparsed line")
    broken = copy_run(run, work / "no_window", report=lambda text: text.replace("activity is counted from", "from"))
    check("no_window", ["--run", broken, "--config", config], False, "gives no window")
    broken = copy_run(run, work / "bench_failed", log=lambda text: text.replace("BENCH PASS", "BENCH FAIL"))
    check("bench_failed", ["--run", broken, "--config", config], False, "did not pass")

    # A window moved in the configuration, or named by a FIGURE
    moved = work / "moved.toml"
    moved.write_text(config.read_text().replace("from_ns = 274000", "from_ns = 270000"))
    check("window_moved", ["--run", run, "--config", moved], False, "differs from")
    named = work / "named.toml"
    named.write_text(config.read_text().replace("from_ns = 274000", 'from_ns = "busy_from_ns"'))
    check("window_named", ["--run", run, "--config", named], False, "not times")

    # A state bit or the result stream active in the window
    broken = copy_run(run, work / "state_toggles", activity=set_activity(state0, "62500 0.01"))
    check("state_toggles", ["--run", broken, "--config", config], False, "toggles 2 times")
    broken = copy_run(run, work / "output_active", activity=set_activity("m_axis_tvalid", "62500 0.002"))
    check("output_active", ["--run", broken, "--config", config], False, "m_axis_tvalid is not low")

    # An RTL copy whose IDLE code is not zero
    rtl = work / "pass_sequencer.sv"
    rtl.write_text((ROOT / "rtl/pass_sequencer.sv").read_text().replace("    IDLE,\n", "    IDLE = 3'd6,\n", 1))
    check("idle_code_moved", ["--run", run, "--config", config, "--rtl", rtl], False, "holds it at 1")

    wrong = results.count(False)
    print(f"idle window test: {len(results) - wrong} of {len(results)} as expected")
    print("idle window test: PASS" if not wrong else "idle window test: FAIL")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
