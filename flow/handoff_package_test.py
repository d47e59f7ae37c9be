#!/usr/bin/env python3
"""Hand-off package scripts on broken inputs"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def linked_copy(source, target, skip=()):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in source.iterdir():
        if path.name not in skip:
            (target / path.name).symlink_to(path.resolve())


def run(command, log):
    result = subprocess.run(command, shell=isinstance(command, str), capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    reason = next((line for line in lines if re.search(r"FAIL|MISMATCH", line)), lines[-1] if lines else "")
    return result.returncode, reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--signoff-shift", required=True)
    parser.add_argument("--signoff-peak", required=True)
    parser.add_argument("--documents", nargs="+", required=True)
    parser.add_argument("--taps", required=True, help="the power grid's tap list")
    parser.add_argument("--top-command", required=True, help="top session with {model}, {taps}, {out} and {mode}")
    args = parser.parse_args()
    folder = Path(args.folder).resolve()
    work = Path(args.work).resolve()
    signoff = Path(args.signoff).resolve()
    peak = Path(args.signoff_peak).resolve()
    top = args.top
    work.mkdir(parents=True, exist_ok=True)
    python = sys.executable
    cases = []

    # Gather into a linked copy of the views
    def package_case(name, signoff_dir, expected, shift_dir=None, peak_dir=None, reason=None, spares=None):
        target = work / name / "handoff"
        linked_copy(folder, target, skip=("signoff", "doc", "README.txt", "MANIFEST.sha256", "top_work",
                                          "package_test", "check_test", "spare_cells.txt"))
        spare_list = (folder / "spare_cells.txt").read_text() if spares is None else spares
        if spare_list:
            (target / "spare_cells.txt").write_text(spare_list)
        command = [python, "flow/handoff_package.py", "--folder", str(target), "--top", top,
                   "--signoff", str(signoff_dir), "--signoff-shift", str(shift_dir or Path(args.signoff_shift)),
                   "--signoff-peak", str(peak_dir or peak), "--documents", *args.documents]
        status, found = run(command, work / name / "package.log")
        if status and reason and reason not in found:
            status, found = 0, f"failed, but not with {reason}: {found}"
        cases.append((name, expected, status, found))

    def broken_signoff(name, skip=(), edit=None, source=signoff):
        target = work / name / "signoff" / source.name
        linked_copy(source, target, skip=skip)
        if edit:
            edit(target)
        return target

    package_case("package_intact", signoff, "pass")
    package_case("package_no_spare_list", signoff, "fail", spares="", reason="spare_cells.txt is missing")
    header = "".join(line for line in (folder / "spare_cells.txt").read_text().splitlines(True) if line[0] in "#n")
    package_case("package_spare_list_empty", signoff, "fail", spares=header, reason="lists no spare cell")
    package_case("package_no_signoff", work / "absent" / signoff.name, "fail")
    package_case("package_no_report", broken_signoff("package_no_report", skip=("report.json",)), "fail")

    def drop_setup(target):
        timing = target / "timing"
        timing.unlink()
        shutil.copytree(signoff / "timing", timing, symlinks=True)
        (timing / "capture" / "fast_1p32V_m40C" / "setup.rpt").unlink()
    package_case("package_no_setup_report", broken_signoff("package_no_setup_report", edit=drop_setup), "fail")

    def failed_verdict(target):
        (target / "report.json").unlink()
        text = re.sub(r'"verdict": "[A-Z]+"', '"verdict": "FAIL"', (signoff / "report.json").read_text(), count=1)
        (target / "report.json").write_text(text)
    package_case("package_failed_verdict", broken_signoff("package_failed_verdict", edit=failed_verdict), "fail")

    def open_without_reason(target):
        (target / "report.json").unlink()
        report = json.loads((signoff / "report.json").read_text())
        report["verdict"] = "OPEN"
        item = report["checks"]["drc"]["items"][0]
        item["status"] = "fail"
        item.pop("pending", None)
        (target / "report.json").write_text(json.dumps(report))
    package_case("package_open_without_reason", broken_signoff("package_open_without_reason",
                                                               edit=open_without_reason), "fail")

    def other_gds(target):
        (target / "report.json").unlink()
        text = re.sub(r'("build/[^"]*final\.gds": ")[0-9a-f]{64}', r"\g<1>" + "0" * 64,
                      (signoff / "report.json").read_text())
        (target / "report.json").write_text(text)
    package_case("package_other_gds", broken_signoff("package_other_gds", edit=other_gds), "fail")

    # Peak variant missing, with a failed drop check, and on another layout
    package_case("package_no_peak", signoff, "fail", peak_dir=work / "absent" / peak.name,
                 reason="no sign-off output in")

    def edited_peak(edit):
        def apply(target):
            (target / "report.json").unlink()
            report = json.loads((peak / "report.json").read_text())
            edit(report)
            (target / "report.json").write_text(json.dumps(report, indent=1))
        return apply

    def failed_drop(report):
        report["checks"]["ir"]["status"] = "fail"
        report["checks"]["ir"]["items"][-1]["status"] = "fail"

    def other_def(report):
        for path in report["inputs"]:
            if path.endswith("final.def"):
                report["inputs"][path] = "0" * 64

    for name, edit, reason in (("package_peak_drop_failed", failed_drop, "check 'ir' is fail"),
                               ("package_peak_other_def", other_def, "signed off another final.def")):
        package_case(name, signoff, "fail", peak_dir=broken_signoff(name, edit=edited_peak(edit), source=peak),
                     reason=reason)

    # Chain description on a broken list, a renamed flop and a moved clock edge
    chains = (folder / "chains.txt").read_text()
    constraints = Path("flow/constraints/test.tcl").read_text()
    chain_cases = {
        "chains_intact": (chains, constraints, "pass"),
        "chains_lockup_removed": (re.sub(r"^lockup 2 .*\n", "", chains, flags=re.M), constraints, "fail"),
        "chains_flop_renamed": (chains.replace("u_app.read_data[4]$_DFF_PP0_", "u_app.read_data_gone[4]"),
                                constraints, "fail"),
        "chains_clock_moved": (chains, constraints.replace("5.0 * $group", "4.0 * $group"), "fail"),
    }
    for name, (chain_text, constraint_text, expected) in chain_cases.items():
        case_dir = work / name
        case_dir.mkdir(parents=True, exist_ok=True)
        (case_dir / "chains.txt").write_text(chain_text)
        (case_dir / "test.tcl").write_text(constraint_text)
        command = [python, "flow/handoff_chains.py", "--chains", str(case_dir / "chains.txt"),
                   "--netlist", str(folder / "final.v"), "--constraints", str(case_dir / "test.tcl"),
                   "--top", top, "--out", str(case_dir / "chains.rst")]
        cases.append((name, expected, *run(command, case_dir / "chains.log")))

    # Top at the slow corner with one arc moved and with a tap off its strap,
    # and in shift with one scan port arc moved
    # Move every number of a port's setup group by 0.5, up to the group's
    # closing brace, so that the next pin's capacitance stays as it was
    def moved_arc(model, port):
        start = model.index(f'pin("{port}")')
        setup = model.index("timing_type : setup_rising;", start)
        depth = 1
        end = setup
        while depth:
            end += 1
            depth += {"{": 1, "}": -1}.get(model[end], 0)
        shifted = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) + 0.5:.5f}", model[setup:end])
        return model[:setup] + shifted + model[end:]

    model = (folder / f"{top}_slow.lib").read_text()
    shift_model = (folder / f"{top}_shift_slow.lib").read_text()
    layout_taps = Path(args.taps)
    top_cases = {
        "top_intact": (model, layout_taps.read_text(), "func", "pass"),
        "top_arc_moved": (moved_arc(model, "s_axis_tdata[0]"), layout_taps.read_text(), "func", "fail"),
        "top_tap_moved": (model, layout_taps.read_text().replace('["TopMetal1", 277.20, 10.00]',
                                                                 '["TopMetal1", 290.00, 10.00]'), "func", "fail"),
        "top_scan_arc_moved": (moved_arc(shift_model, "scan_in[3]"), layout_taps.read_text(), "shift", "fail"),
    }
    # and with a hand-off shift.sdc that budgets no scan_in[3]
    shift_sdc = [line for line in (folder / "shift.sdc").read_text().splitlines(keepends=True)
                 if not line.rstrip().endswith("[get_ports {scan_in[3]}]")]
    top_cases["top_scan_budget_missing"] = (shift_model, layout_taps.read_text(), "shift", "fail")
    required_reasons = {"top_scan_arc_moved": "MISMATCH scan_in[3] input setup",
                        "top_scan_budget_missing": "budgets 7 ports scan_in*"}
    for name, (model_text, taps_text, mode, expected) in top_cases.items():
        case_dir = work / name
        case_dir.mkdir(parents=True, exist_ok=True)
        model_path = case_dir / (f"{top}_slow.lib" if mode == "func" else f"{top}_{mode}_slow.lib")
        model_path.write_text(model_text)
        (case_dir / "power_taps.toml").write_text(taps_text)
        command = args.top_command.format(model=model_path, taps=case_dir / "power_taps.toml",
                                          out=case_dir / "ports_slow.tsv", mode=mode)
        if name == "top_scan_budget_missing":
            views = case_dir / "handoff"
            linked_copy(folder, views, skip=("shift.sdc",))
            (views / "shift.sdc").write_text("".join(shift_sdc))
            command = f"HANDOFF_DIR={views} {command}"
        status, reason = run(command, case_dir / "top.log")
        if name in required_reasons and required_reasons[name] not in reason:
            reason = f"failed, but not with {required_reasons[name]}: {reason}"
            status = 0
        cases.append((name, expected, status, reason))

    # Shift comparison against flat timing that sets no delay on one scan port
    flat = signoff / "timing" / "shift" / "slow_1p08V_125C" / "sta.tsv"
    case_dir = work / "compare_scan_delay_missing"
    case_dir.mkdir(parents=True, exist_ok=True)
    kept = [line for line in flat.read_text().splitlines(keepends=True)
            if not (line.startswith("sdc\tset_input_delay") and line.rstrip("\n").endswith("\tports:scan_in[3]"))]
    (case_dir / "sta.tsv").write_text("".join(kept))
    command = [python, "flow/handoff_compare.py", "--model", str(folder / "top_work" / "ports_shift_slow.tsv"),
               "--flat", str(case_dir / "sta.tsv"), "--corner", "slow", "--mode", "shift",
               "--out", str(case_dir / "ports_shift_slow.tsv")]
    cases.append(("compare_scan_delay_missing", "fail", *run(command, case_dir / "compare.log")))

    # and against flat timing that puts scan_in[3]'s early delay on another clock
    case_dir = work / "compare_scan_two_clocks"
    case_dir.mkdir(parents=True, exist_ok=True)
    moved = [line.replace("clocks:test_clk2", "clocks:test_clk1")
             if line.startswith("sdc\tset_input_delay") and "\t-min\t" in line and line.rstrip("\n").endswith(
                 "\tports:scan_in[3]") else line
             for line in flat.read_text().splitlines(keepends=True)]
    (case_dir / "sta.tsv").write_text("".join(moved))
    command[command.index("--flat") + 1] = str(case_dir / "sta.tsv")
    command[command.index("--out") + 1] = str(case_dir / "ports_shift_slow.tsv")
    cases.append(("compare_scan_two_clocks", "fail", *run(command, case_dir / "compare.log")))

    wrong = 0
    for name, expected, status, reason in cases:
        outcome = "fail" if status else "pass"
        if outcome != expected:
            wrong += 1
            print(f"handoff package test: {name} should {expected} but did {outcome}: {reason}")
        else:
            print(f"handoff package test: {name} {outcome}ed as it should: {reason}")
    if wrong:
        print(f"handoff package test: FAILED, {wrong} of {len(cases)} cases")
        return 1
    print(f"handoff package test: passed, {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
