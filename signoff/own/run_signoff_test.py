#!/usr/bin/env python3
"""Bad-input test of the sign-off runner's own verdicts"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_signoff  # noqa: E402

results = []


def expect(name, outcome, want_pass, says=""):
    passed, text = outcome
    good = passed == want_pass and says in text
    wanted = "a pass" if want_pass else f"a failure that says '{says}'"
    print(f"test {name}: {'ok' if good else 'WRONG'}, expected {wanted}, got: {'PASS' if passed else 'FAIL'}, {text}",
          flush=True)
    results.append(good)


def report(path, verdict, statuses):
    checks = {name: {"status": status, "items": [{"name": "total", "status": "pass" if status == "pass" else "fail"}]}
              for name, status in statuses.items()}
    path.write_text(json.dumps({"verdict": verdict, "checks": checks}))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--taps", default="build/organza_icr/layout/power_taps.toml")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    config = run_signoff.ROOT / "signoff/organza_icr.toml"
    taps = run_signoff.ROOT / args.taps

    # Power sources against the grid stage's taps
    expect("taps_as_placed", run_signoff.compare_taps(config, taps), True)
    moved = work / "moved_taps.toml"
    moved.write_text(taps.read_text().replace("277.20", "287.28", 1))
    expect("taps_moved", run_signoff.compare_taps(config, moved), False, "differ from")
    expect("taps_missing", run_signoff.compare_taps(config, work / "none.toml"), False, "no ")
    idle_config = run_signoff.ROOT / "signoff/organza_icr_idle.toml"
    expect("idle_taps_as_placed", run_signoff.compare_taps(idle_config, taps), True)
    expect("idle_taps_moved", run_signoff.compare_taps(idle_config, moved), False, "differ from")

    # Verdicts of the sign-off command's reports
    expect("main_pass", run_signoff.signoff_outcome(report(work / "pass.json", "PASS", {"slack": "pass"}), None), True)
    expect("main_open", run_signoff.signoff_outcome(report(work / "open.json", "OPEN", {"slack": "open"}), None),
           False, "verdict OPEN")
    expect("main_missing", run_signoff.signoff_outcome(work / "none.json", None), False, "no report")
    shift = report(work / "shift.json", "PARTIAL", {"power": "pass", "ir": "pass"})
    expect("shift_pass", run_signoff.signoff_outcome(shift, ["power", "ir"]), True)
    shift = report(work / "shift_ir.json", "PARTIAL", {"power": "pass", "ir": "fail"})
    expect("shift_ir_fails", run_signoff.signoff_outcome(shift, ["power", "ir"]), False, "ir fail")
    shift = report(work / "shift_no_ir.json", "PARTIAL", {"power": "pass"})
    expect("shift_ir_not_run", run_signoff.signoff_outcome(shift, ["power", "ir"]), False, "ir not run")

    # Idle variant: power and drop, their figures, and the window's idle check
    idle = report(work / "idle.json", "PARTIAL", {"power": "pass", "ir": "pass"})
    content = json.loads(idle.read_text())
    content["figures"] = {"power_mw": 45.83}
    content["checks"]["ir"]["items"] = [{"name": "drop/VDD", "status": "pass", "text": "0.32 % (at most 1.6), 3.86 mV"},
                                        {"name": "drop/VSS", "status": "pass", "text": "0.44 % (at most 1.6), 5.33 mV"}]
    idle.write_text(json.dumps(content))
    window_pass = "idle window: PASS, the pass sequencer is idle at all 4482 core cycles"
    expect("idle_pass", run_signoff.idle_outcome(idle, 0, window_pass), True,
           "idle power 45.83 mW, drop VDD 0.32%, VSS 0.44%")
    expect("idle_window_fails", run_signoff.idle_outcome(idle, 1, "idle window: FAILED, the window is not idle"),
           False, "FAILED")
    expect("idle_window_no_verdict", run_signoff.idle_outcome(idle, 0, ""), False, "no verdict line")
    expect("idle_window_exit", run_signoff.idle_outcome(idle, 1, window_pass), False, "idle window: PASS")
    idle_ir = report(work / "idle_ir.json", "PARTIAL", {"power": "pass", "ir": "fail"})
    expect("idle_ir_fails", run_signoff.idle_outcome(idle_ir, 0, window_pass), False, "ir fail")
    expect("idle_missing", run_signoff.idle_outcome(work / "none.json", 0, window_pass), False, "no report")

    # Final verdicts: a miss passes only as OPEN, and only when it is listed
    def verdict(name, outcomes, rows, open_steps, want):
        line, status = run_signoff.final_verdict(outcomes, rows, open_steps)
        good = line.startswith(want) and status == (1 if want == "SIGN-OFF FAIL" else 0)
        print(f"test {name}: {'ok' if good else 'WRONG'}, expected {want}, got: {line}, exit {status}", flush=True)
        results.append(good)

    clean = {"signoff": (True, "verdict PASS"), "scan_sim": (True, "pass")}
    verdict("all_pass", clean, {}, set(), "SIGN-OFF PASS")
    opened = {"signoff": (False, "verdict OPEN"), "scan_sim": (True, "pass")}
    verdict("signoff_open", opened, {}, {"signoff"}, "SIGN-OFF OPEN")
    verdict("signoff_fail", {"signoff": (False, "verdict FAIL"), "scan_sim": (True, "pass")}, {}, set(),
            "SIGN-OFF FAIL")
    verdict("own_listed", {"signoff": (True, "verdict PASS"), "scan_sim": (False, "exit 1")}, {"scan_sim": "why"},
            set(), "SIGN-OFF OPEN")
    verdict("open_and_failed", {"signoff": (False, "verdict OPEN"), "scan_sim": (False, "exit 1")}, {}, {"signoff"},
            "SIGN-OFF FAIL")
    verdict("stale_row", clean, {"scan_sim": "why"}, set(), "SIGN-OFF FAIL")

    wrong = results.count(False)
    print(f"runner test: {len(results) - wrong} of {len(results)} as expected")
    print("runner test: PASS" if not wrong else "runner test: FAIL")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
