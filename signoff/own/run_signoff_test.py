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


DENSITY_TABLE = {"Activ": (37.05, "Min = 35.00%,  Max = 55.00%"), "GatPoly": (20.48, "Min = 15.00%"),
                 **{f"Metal{n}": (36.0, "Min = 35.00%,  Max = 60.00%") for n in range(1, 6)},
                 "TopMetal1": (35.0, "Min = 25.00%,  Max = 70.00%"), "TopMetal2": (0.0, "Min = 25.00%,  Max = 70.00%"),
                 "LBE": (0.0, "Max = 20.00%")}


def density_run(folder, items, skip_rule="", complete=True, drc_status=None):
    """A made-up density run: report.json with the drc items, and the deck's log"""
    (folder / "drc").mkdir(parents=True, exist_ok=True)
    stamp = "2026-12-23 06:25:54 +0000: Memory Usage (742152K) : "
    lines = [f"{stamp}Executing rule {rule}" for rule in (*run_signoff.DENSITY_GLOBAL, *run_signoff.DENSITY_WINDOWS)
             if rule != skip_rule]
    for layer, (percent, bounds) in DENSITY_TABLE.items():
        lines += [f"{stamp}{layer:<10} Area      = 1.00 \u00b5m\u00b2", f"{stamp}{layer:<10} Density % = {percent:5.2f}%  [{bounds}]"]
    if complete:
        lines.append(f"{stamp}KLayout DRC run for density table completed in 700.34 seconds")
    (folder / "drc" / "density.log").write_text("\n".join(lines) + "\n")
    drc_items = [{"name": "gds/wires", "status": "pass"}, {"name": "deck", "status": "pass"}, *items]
    status = drc_status or ("pass" if all(item["status"] == "pass" for item in drc_items) else
                            "open" if all("pending" in item for item in drc_items if item["status"] != "pass")
                            else "fail")
    (folder / "report.json").write_text(json.dumps({"verdict": "PARTIAL", "checks": {"drc": {
        "status": status, "items": drc_items}}}))
    return folder


def rule_item(rule, count=1, pending=False, text=None):
    item = {"name": f"rule/{rule}", "status": "fail", "text": text or f"{count} of '{rule}' at (1.0, 2.0) in organza_icr"}
    if pending:
        item["pending"] = "the chip's layer"
    return item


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
    # Density step: TM2.c may be open, every other density rule and drc miss fails
    def density(name, folder, want_state, says=""):
        state, text, lines = run_signoff.density_outcome(folder)
        good = state == want_state and says in text
        print(f"test {name}: {'ok' if good else 'WRONG'}, expected {want_state} '{says}', got: {state}, {text}",
              flush=True)
        results.append(good)
        return lines

    tm2 = rule_item("TM2.c", pending=True)
    lines = density("density_open", density_run(work / "density_open", [tm2]), "open",
                    "open on TM2.c, TopMetal2 0.00% (min 25.00%)")
    rules = len(run_signoff.DENSITY_GLOBAL) + len(run_signoff.DENSITY_WINDOWS)
    good = len(lines) == rules and all(line.split()[1] in lines[index] for index, line in enumerate(lines))
    print(f"test density_lines: {'ok' if good else 'WRONG'}, expected {rules} rule lines, got {len(lines)}", flush=True)
    results.append(good)
    density("density_pass", density_run(work / "density_pass", []), "pass", "all 37 density rules pass")
    density("density_m3", density_run(work / "density_m3", [tm2, rule_item("M3.j")]), "fail",
            "failed: M3.j, Metal3 36.00% (min 35.00%)")
    density("density_window", density_run(work / "density_window", [tm2, rule_item("M3Fil.h", 3)]), "fail",
            "failed: M3Fil.h, 3 windows flagged")
    density("density_tm2_unlisted", density_run(work / "density_tm2_unlisted", [rule_item("TM2.c")]), "fail",
            "failed: TM2.c")
    density("density_other_open", density_run(work / "density_other_open", [tm2, rule_item("M2.j", pending=True)]),
            "fail", "failed: M2.j")
    density("density_other_rule", density_run(work / "density_other_rule", [tm2, rule_item("M1.b")]), "fail",
            "drc misses other than density rules: rule/M1.b")
    density("density_gds_differs", density_run(work / "density_gds_differs",
                                                [tm2, {"name": "gds/cells", "status": "fail", "text": "2 cells"}]),
            "fail", "other than density rules: gds/cells")
    density("density_drc_error", density_run(work / "density_drc_error", [tm2], drc_status="error"), "fail",
            "drc check error")
    density("density_not_run", density_run(work / "density_not_run", [tm2], skip_rule="LBE.i"), "fail",
            "rule LBE.i not run")
    density("density_cut_log", density_run(work / "density_cut_log", [tm2], complete=False), "fail",
            "ends before the density table")
    density("density_unparsed", density_run(work / "density_unparsed", [tm2, rule_item("M4Fil.k", text="windows")]),
            "fail", "unparsed item rule/M4Fil.k")
    no_log = density_run(work / "density_no_log", [tm2])
    (no_log / "drc" / "density.log").unlink()
    density("density_no_log", no_log, "fail", "no density log")
    no_table = density_run(work / "density_no_table", [tm2])
    log = no_table / "drc" / "density.log"
    log.write_text("".join(line for line in log.read_text().splitlines(True) if "Metal5 " not in line))
    density("density_no_figure", no_table, "fail", "no Metal5 density")
    density("density_no_report", work / "density_none", "fail", "no report")
    no_drc = density_run(work / "density_no_drc", [])
    (no_drc / "report.json").write_text(json.dumps({"verdict": "PARTIAL", "checks": {}}))
    density("density_no_drc", no_drc, "fail", "no drc check")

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
    verdict("density_open", {**clean, "density": (False, "open on TM2.c")}, {}, {"density"}, "SIGN-OFF OPEN")
    verdict("density_fail", {**clean, "density": (False, "failed: M3.j")}, {}, set(), "SIGN-OFF FAIL")

    wrong = results.count(False)
    print(f"runner test: {len(results) - wrong} of {len(results)} as expected")
    print("runner test: PASS" if not wrong else "runner test: FAIL")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
