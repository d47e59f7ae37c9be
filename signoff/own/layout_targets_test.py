#!/usr/bin/env python3
"""Bad-input test of the layout target checks"""

import argparse
import sys
from pathlib import Path

from bad_input import Cases, rewrite_rows

HERE = Path(__file__).resolve().parent
cases = Cases(HERE / "layout_targets.py", "layout test")
run = cases.run


def rewrite(source, target, change):
    """Copy a dump, passing each line's fields through change (None drops the line)"""
    return rewrite_rows(source, target, lambda fields: [] if (kept := change(fields)) is None else [kept])


def with_tree(group_offsets, macro_lead):
    """A stand-in for a built tree: every register one level below its
    multiplexer, registers within 50 ps of 1 ns plus their group's offset,
    and each SRAM clock pin macro_lead ahead of 1 ns"""
    counter = {"index": 0}

    def change(fields):
        if fields[0] == "register":
            counter["index"] += 1
            arrival = 1.0 + group_offsets.get(fields[2], 0.0) + (0.05 if counter["index"] % 2 else -0.05)
            return [fields[0], fields[1], fields[2], str(max(1, int(fields[3]))), f"{arrival:.5f}", f"{arrival:.5f}"]
        if fields[0] == "macro_clock":
            arrival = 1.0 - macro_lead
            return [fields[0], fields[1], fields[2], str(max(1, int(fields[3]))), f"{arrival:.5f}", f"{arrival:.5f}"]
        return fields
    return change


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exe", required=True, help="layout program that runs OpenROAD scripts")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of a placed layout, before the clock tree")
    parser.add_argument("--sdc", default="flow/constraints/func.sdc")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Dumps of the real layout, and one of a layout that does not exist
    run("dump_missing_def", ["dump", "--exe", args.exe, "--def", work / "none.def", "--out", work / "none.dump"],
        False, "no file")
    run("dump_floorplan", ["dump", "--exe", args.exe, "--def", args.floorplan, "--out", work / "floorplan.dump"], True)
    run("dump_placed", ["dump", "--exe", args.exe, "--def", args.placed, "--sdc", args.sdc,
                        "--out", work / "placed.dump"], True)
    floorplan = work / "floorplan.dump"
    placed = work / "placed.dump"
    if not (floorplan.is_file() and placed.is_file()):
        print("layout test: FAIL, the dumps are missing")
        return 1

    # Starting utilization
    run("utilization", ["utilization", "--floorplan", floorplan, "--final", placed], True)
    wide = rewrite(floorplan, work / "wide.dump", lambda fields: fields if fields[0] != "core" else
                   [fields[0], fields[1], fields[2], f"{float(fields[3]) * 1.05:.3f}", fields[4]])
    run("utilization_wide_core", ["utilization", "--floorplan", wide], False, "starting utilization")
    run("utilization_moved_core", ["utilization", "--floorplan", floorplan, "--final", wide], False,
        "is not the floorplan's")
    # Spare cells of 17,700 um2, which overfill the outline, and none at all
    spare_area = sum(float(fields[5]) for fields in (line.split("\t") for line in placed.read_text().splitlines())
                     if fields[0] == "instance" and fields[1].startswith("spare_"))
    if spare_area > 0:
        scale = 17700.0 / spare_area
        heavy = rewrite(placed, work / "heavy_spares.dump", lambda fields: fields[:5] + [f"{float(fields[5]) * scale:.4f}"]
                        if fields[0] == "instance" and fields[1].startswith("spare_") else fields)
        run("utilization_heavy_spares", ["utilization", "--floorplan", floorplan, "--final", heavy], False,
            "spare cells is outside the target")
    else:
        print("test utilization_heavy_spares: WRONG, the placed layout has no spare cells", flush=True)
        results.append(False)
    bare = rewrite(placed, work / "no_spares.dump", lambda fields: None if fields[0] == "instance"
                   and fields[1].startswith("spare_") else fields)
    run("utilization_no_spares", ["utilization", "--floorplan", floorplan, "--final", bare], False, "no spare cells")
    cut = rewrite(floorplan, work / "cut.dump", lambda fields: None if fields[0] == "end" else fields)
    run("utilization_cut_dump", ["utilization", "--floorplan", cut], False, "no end line")
    run("utilization_missing_dump", ["utilization", "--floorplan", work / "none.dump"], False, "no dump")

    # The placed layout has no clock tree, so the clock checks must fail on it
    run("group_skew_no_tree", ["group-skew", placed], False, "no clock tree")
    run("hold_area_no_tree", ["hold-area", placed], False, "no clock tree")
    run("sram_clock_no_tree", ["sram-clock", placed], False, "no clock tree")
    run("group_skew_no_clocks", ["group-skew", floorplan], False, "no clock arrivals")
    run("hold_area_no_clocks", ["hold-area", floorplan], False, "no clock arrivals")

    # Stand-ins for a built tree, good and bad
    balanced = rewrite(placed, work / "balanced.dump", with_tree({"group2": 0.02}, 0.65))
    run("group_skew_balanced", ["group-skew", balanced], True)
    run("sram_clock_in_window", ["sram-clock", balanced], True)
    run("hold_area_small", ["hold-area", balanced], True)
    apart = rewrite(placed, work / "apart.dump", with_tree({"group2": 0.3}, 0.65))
    run("group_skew_group_late", ["group-skew", apart], False, "spread of the groups' mean arrivals")
    late = rewrite(placed, work / "late_sram.dump", with_tree({}, 0.2))
    run("sram_clock_late", ["sram-clock", late], False, "outside")
    early = rewrite(placed, work / "early_sram.dump", with_tree({}, 1.1))
    run("sram_clock_early", ["sram-clock", early], False, "outside")

    # Name every fifth standard cell as a hold buffer
    counter = {"index": 0}

    def many_hold(fields):
        if fields[0] == "instance" and fields[3] == "CORE" and "fill" not in fields[2]:
            counter["index"] += 1
            if counter["index"] % 5 == 0:
                fields = [fields[0], f"hold{900000 + counter['index']}", *fields[2:]]
        return fields
    run("hold_area_large", ["hold-area", rewrite(balanced, work / "many_hold.dump", many_hold)], False,
        "limit under 10%")

    return cases.verdict()


if __name__ == "__main__":
    sys.exit(main())
