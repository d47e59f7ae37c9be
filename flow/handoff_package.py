#!/usr/bin/env python3
"""Hand-off package: documents, sign-off reports and the manifest"""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "capture", "shift")
VIEW_CORNERS = ("slow", "fast")
TIMING_REPORTS = ("setup.rpt", "hold.rpt")
SUMMARY_CHECKS = ("drc", "lvs", "antenna", "slack")
VARIANT_CHECKS = ("power", "ir")
POWER_FIGURES = ("power_mw", "ir_drop_pct", "ir_drop_mv")
MANIFEST = "MANIFEST.sha256"
SPARE_LIST = "spare_cells.txt"

# Bookkeeping of the build and the tests' work folders stay out of the package
LEFT_OUT_SUFFIXES = (".log", ".stamp", ".new")
LEFT_OUT_FOLDERS = ("check_test", "package_test", "top_test", "top_work")


class PackageError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def packaged(folder):
    files = []
    for path in sorted(folder.rglob("*")):
        relative = path.relative_to(folder)
        if path.is_dir() or relative.parts[0] in LEFT_OUT_FOLDERS or path.name == MANIFEST:
            continue
        if path.suffix in LEFT_OUT_SUFFIXES:
            continue
        files.append(relative)
    return files


def read_report(folder):
    path = folder / "report.json"
    if not folder.is_dir():
        raise PackageError(f"no sign-off output in {folder}")
    if not path.is_file():
        raise PackageError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        for key in ("verdict", "checks", "figures"):
            report[key]
    except (ValueError, KeyError) as error:
        raise PackageError(f"{path} cannot be read: {error}") from None
    return report


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule, ""]


def check_items(report, check, source):
    if check not in report["checks"]:
        raise PackageError(f"{source} has no check '{check}'")
    entry = report["checks"][check]
    items = entry.get("items", [])
    # An open check is taken only when each of its misses has a pending reason
    listed = all(item.get("pending") for item in items if item.get("status") != "pass")
    if entry.get("status") not in ("pass", "open") or not items or (entry.get("status") == "open" and not listed):
        raise PackageError(f"{source}: check '{check}' is {entry.get('status')} with {len(items)} items")
    return items


def layout_input(report, source):
    signed = [value for path, value in report.get("inputs", {}).items() if path.endswith("final.def")]
    if not signed:
        raise PackageError(f"{source}/report.json lists no input final.def")
    return signed[0]


def gather_signoff(folder, main_dir, variant_dirs, design_hashes):
    out = folder / "signoff"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir()
    main = read_report(main_dir)
    variants = [(name, read_report(source), source) for name, source in variant_dirs]
    if main["verdict"] not in ("PASS", "OPEN"):
        raise PackageError(f"{main_dir}/report.json gives verdict {main['verdict']}, not PASS or OPEN")
    open_items = [(f"{check}:{item.get('name')}", item.get("pending"))
                  for check, entry in main["checks"].items() for item in entry.get("items", [])
                  if item.get("status") != "pass"]
    if main["verdict"] == "OPEN" and (not open_items or any(not reason for _, reason in open_items)):
        raise PackageError(f"{main_dir}/report.json gives verdict OPEN, but not every miss has a pending reason")

    # Hold the reports to the package's own stream and netlist
    runs = [("main", main, main_dir)] + variants
    for name, report, source in runs:
        inputs = report.get("inputs", {})
        for key, digest in design_hashes.items():
            signed = [value for path, value in inputs.items() if path.endswith(key)]
            if name == "main" and not signed:
                raise PackageError(f"{source}/report.json lists no input {key}")
            if signed and signed[0] != digest:
                raise PackageError(f"{source}/report.json signed off another {key} "
                                   f"({signed[0][:12]}, the package has {digest[:12]})")
        shutil.copy(source / "report.json", out / f"{source.name}.report.json")
        print(f"package: {source.name} verdict {report['verdict']}, report.json copied")

    # Hold each variant to the layout of the main run
    main_def = layout_input(main, main_dir)
    for name, report, source in variants:
        if layout_input(report, source) != main_def:
            raise PackageError(f"{source}/report.json signed off another final.def than {main_dir.name} "
                               f"({layout_input(report, source)[:12]}, the main run has {main_def[:12]})")
        for check in VARIANT_CHECKS:
            check_items(report, check, f"{source}/report.json")

    lines = ["Sign-off summary", "================", ""]
    names = [f"{source.name}/report.json" for _, _, source in runs]
    lines += [f"Generated by flow/handoff_package.py from {', '.join(names[:-1])} and {names[-1]}, "
              "which are copied beside it.", ""]
    rows = [("Run", "Verdict", "Checks passed", "Checks not run")]
    for _, report, source in runs:
        passed = sum(1 for entry in report["checks"].values() if entry.get("status") == "pass")
        rows.append((source.name, report["verdict"], passed, len(report.get("not_run", []))))
    lines += table(rows)
    lines += ["The shift and peak variants run only their power and IR checks, so their verdict is PARTIAL.", ""]
    if main["verdict"] == "OPEN":
        lines += ["Open items", "----------", "",
                  "The main run misses only items on the pending list of the sign-off configuration:", ""]
        lines += table([("Item", "Reason")] + [(name, str(reason)) for name, reason in open_items])

    lines += ["Power and drop", "--------------", ""]
    rows = [("Run", "Power (mW)", "Worst drop (%)", "Worst drop (mV)")]
    for _, report, source in runs:
        values = []
        for key in POWER_FIGURES:
            value = report["figures"].get(key)
            if not isinstance(value, (int, float)):
                raise PackageError(f"{source}/report.json has no figure {key}")
            values.append(f"{value:.2f}" if key == "power_mw" else f"{value:.3f}")
        rows.append((source.name, *values))
    lines += table(rows)

    lines += ["Figures", "-------", ""]
    rows = [("Figure", *(source.name for _, _, source in runs))]
    for key in sorted(set().union(*(report["figures"] for _, report, _ in runs))):
        values = [report["figures"].get(key) for _, report, _ in runs]
        rows.append((key, *("" if value is None else f"{value:.6g}" if isinstance(value, float) else value
                            for value in values)))
    lines += table(rows)

    for check in SUMMARY_CHECKS:
        title = {"drc": "DRC", "lvs": "LVS", "antenna": "Antennas", "slack": "Timing"}[check]
        lines += [title, "-" * len(title), ""]
        rows = [("Item", "Status", "Result")]
        rows += [(item["name"], item["status"], item["text"].replace("\n", " "))
                 for item in check_items(main, check, f"{main_dir}/report.json")]
        lines += table(rows)
    for name, report, _ in variants:
        for check in VARIANT_CHECKS:
            title = f"{name.capitalize()} variant, {check}"
            lines += [title, "-" * len(title), ""]
            rows = [("Item", "Status", "Result")]
            rows += [(item["name"], item["status"], item["text"]) for item in report["checks"][check]["items"]]
            lines += table(rows)
    (out / "summary.rst").write_text("\n".join(lines))

    # Copy the timing reports of each mode and corner
    for mode in MODES:
        for corner in CORNERS.values():
            source = main_dir / "timing" / mode / corner
            for name in TIMING_REPORTS:
                if not (source / name).is_file():
                    raise PackageError(f"{source / name} is missing")
                target = out / "timing" / mode / corner
                target.mkdir(parents=True, exist_ok=True)
                shutil.copy(source / name, target / name)
    print(f"package: timing reports of {len(MODES)} modes at {len(CORNERS)} corners copied")

    # Copy the antenna report and the DRC marker databases
    for name in ("antenna/antenna.rpt",):
        if not (main_dir / name).is_file():
            raise PackageError(f"{main_dir / name} is missing")
        (out / "antenna").mkdir(exist_ok=True)
        shutil.copy(main_dir / name, out / name)
    markers = sorted((main_dir / "drc").glob("*.lyrdb"))
    if not markers:
        raise PackageError(f"{main_dir}/drc holds no marker database")
    (out / "drc").mkdir()
    for path in markers:
        shutil.copy(path, out / "drc" / path.name)
    print(f"package: summary, antenna report and {len(markers)} DRC marker databases in {out}")


def read_spares(path):
    """Rows of the spare list, each with a name, a cell and a place"""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or line.split("\t")[0] == "name":
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 7 or not fields[0].startswith("spare_"):
                raise ValueError
            float(fields[2]), float(fields[3])
        except ValueError:
            raise PackageError(f"{path}:{number}: cannot read '{line[:60]}'") from None
        rows.append(fields)
    if not rows:
        raise PackageError(f"{path} lists no spare cell")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off command's output of the main run")
    parser.add_argument("--signoff-shift", required=True, help="its output of the shift variant")
    parser.add_argument("--signoff-peak", required=True, help="its output of the peak variant")
    parser.add_argument("--documents", nargs="+", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    top = args.top
    try:
        manifest = folder / MANIFEST
        if manifest.exists():
            manifest.unlink()

        # Check the views are in place
        views = [f"{top}.lef", "final.gds", "final.v", "chains.txt", "chains.rst", SPARE_LIST]
        views += [f"{top}_{corner}.{kind}" for corner in VIEW_CORNERS for kind in ("lib", "spef")]
        views += [f"{top}_shift_{corner}.lib" for corner in VIEW_CORNERS]
        views += [f"{mode}.sdc" for mode in MODES]
        for name in views:
            if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
                raise PackageError(f"{folder / name} is missing or empty")

        # Copy the documents
        documents = folder / "doc"
        documents.mkdir(exist_ok=True)
        for path in map(Path, args.documents):
            if not path.is_file():
                raise PackageError(f"{path} is missing")
            shutil.copy(path, documents / path.name)
        print(f"package: {len(args.documents)} documents copied into {documents}")

        design_hashes = {"final.gds": sha256(folder / "final.gds")}
        gather_signoff(folder, Path(args.signoff),
                       [("shift", Path(args.signoff_shift)), ("peak", Path(args.signoff_peak))], design_hashes)

        # Take the IR reports where they were built
        ir = folder / "ir"
        ir_files = [path for path in ir.rglob("*") if path.is_file()] if ir.is_dir() else []
        ir_note = f"IR reports: {len(ir_files)} files in ir/" if ir_files else "IR reports: not built"
        print(f"package: {ir_note}")

        spares = read_spares(folder / SPARE_LIST)
        print(f"package: {len(spares)} spare cells listed in {SPARE_LIST}")

        timing = sorted(folder.glob("top/*.tsv"))
        readme = [f"Hand-off package of {top}", "=" * (20 + len(top)), "",
                  "Generated by make handoff (flow/handoff_package.py). Every file of the package is "
                  f"listed with its SHA-256 in {MANIFEST}, which is written last.", "",
                  ir_note, "",
                  f"Spare cells: {len(spares)} in {SPARE_LIST}, with their places and scan chain positions", "",
                  f"Top-level timing comparisons: {len(timing)} files in top/" if timing
                  else "Top-level timing comparisons: not run", ""]
        (folder / "README.txt").write_text("\n".join(readme))

        # Write the manifest last
        files = packaged(folder)
        lines = [f"{sha256(folder / path)}  {path.as_posix()}" for path in files]
        manifest.write_text("\n".join(lines) + "\n")
    except PackageError as error:
        print(f"package: FAILED, {error}", file=sys.stderr)
        return 1
    print(f"package: {len(files)} files listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
