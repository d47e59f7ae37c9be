#!/usr/bin/env python3
"""Bad-input test of the scan enable settling check"""

import argparse
import re
import sys
from pathlib import Path

from bad_input import ROOT, Cases, rewrite_rows

HERE = Path(__file__).resolve().parent
cases = Cases(HERE / "scan_enable_settling.py", "settling test")
run = cases.run


def rewrite(source, folder, change):
    """Copy a table into folder, replacing each line's fields by the rows that change returns"""
    folder.mkdir(parents=True, exist_ok=True)
    rewrite_rows(source, folder / "settling.tsv", change)
    return ["--reuse-table", "--out", folder / "settling.rpt"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exe", required=True, help="layout program that runs OpenROAD scripts")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty-copies")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    def layout_with(spef):
        arguments = ["--exe", args.exe, "--def", args.def_path, "--spef", spef]
        return arguments + (["--liberty-copies", args.liberty_copies] if args.liberty_copies else [])
    layout = layout_with(args.spef)

    # Run the layout tool on the real layout, at the limit and far below it
    good = work / "good" / "settling.rpt"
    run("intact_layout", [*layout, "--out", good], True)
    run("limit_cut_to_half_a_nanosecond", [*layout, "--limit", 0.5, "--out", work / "tight" / "settling.rpt"], False,
        "pins settle after 0.5 ns")
    table = good.with_suffix(".tsv")
    if not table.is_file():
        print("settling test: no table from the intact run, so the table cases cannot run")
        print("settling test: FAIL")
        return 1

    # Break the layout tool's inputs
    run("missing_parasitics", [*layout_with(work / "absent.spef"), "--out", work / "no_spef" / "s.rpt"], False,
        "no file")
    run("missing_port", [*layout, "--ports", "scan_en", "test_mode_absent", "--out", work / "no_port" / "s.rpt"],
        False, "no port test_mode_absent")
    spef_text = Path(args.spef).read_text()
    scan_en_index = re.search(r"^(\*\d+) scan_en$", spef_text, re.M).group(1)
    block = re.search(rf"^\*D_NET {re.escape(scan_en_index)} .*?^\*END$", spef_text, re.M | re.S)
    cut = work / "no_scan_en_net.spef"
    cut.write_text(spef_text[:block.start()] + spef_text[block.end():])
    run("parasitics_without_scan_en_net", [*layout_with(cut), "--out", work / "no_net" / "s.rpt"], False,
        "without parasitics, such as scan_en")
    underived = work / "underived" / "common.tcl"
    underived.parent.mkdir(parents=True, exist_ok=True)
    underived.write_text("".join(line for line in (ROOT / "flow/constraints/common.tcl").read_text().splitlines(True)
                                 if "-late" not in line))
    run("constraints_without_late_derate", [*layout, "--constraints", underived, "--out", underived.parent / "s.rpt"],
        False, "no constraint line set_timing_derate -late -cell_delay")

    # Break copies of the intact table
    run("edge_missing", rewrite(table, work / "edge_missing", lambda fields: []
                                if fields[:3] == ["pin", "test_mode", "fall"] else [fields]), False,
        "test_mode fall: no pin reached")
    run("no_pin_reached", rewrite(table, work / "no_pins", lambda fields: [] if fields[0] == "pin" else [fields]),
        False, "no pin reached")
    run("unparsed_line", rewrite(table, work / "unparsed", lambda fields: [["cones", *fields[1:]]]
                                 if fields[0] == "cone" else [fields]), False, "unparsed line")
    run("bad_arrival", rewrite(table, work / "bad_arrival", lambda fields: [[*fields[:9], "1.2.3", fields[10]]]
                               if fields[0] == "pin" else [fields]), False, "unparsed arrival")
    run("no_end_line", rewrite(table, work / "no_end", lambda fields: [] if fields[0] == "end" else [fields]), False,
        "no end line")
    run("unannotated_driver", rewrite(table, work / "unannotated", lambda fields: [fields, ["unannotated", "scan_en",
                                      "u_gone/Y"]] if fields[:2] == ["cone", "scan_en"] else [fields]), False,
        "without parasitics")
    run("untimed_cone_pin", rewrite(table, work / "untimed", lambda fields: [[*fields[:4], "1", fields[5], "u_gone/A"]]
                                    if fields[0] == "cone" else [fields]), False, "without an arrival")

    # Put one pin just under the limit by its arrival alone, so that only its slew takes it over
    first = {"done": False}

    def late_pin(fields):
        if fields[0] == "pin" and fields[1] == "scan_en" and not first["done"]:
            first["done"] = True
            return [[*fields[:9], "19.9000", "0.3000"]]
        return [fields]
    run("slew_takes_it_over", rewrite(table, work / "late_pin", late_pin), False, "settle after 20 ns")

    return cases.verdict()


if __name__ == "__main__":
    sys.exit(main())
