#!/usr/bin/env python3
"""Picture of the release 1.2 change"""

import argparse
import csv
import re
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

LAYER_COLOURS = {"Metal1": "#7f7f7f", "Metal2": "#1f77b4", "Metal3": "#2ca02c", "Metal4": "#d62728"}


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text(errors="replace")
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def net_entries(text):
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    return {m.group(1).replace("\\", ""): m.group(0) for m in re.finditer(r"^    - (\S+) .*?;\n", nets, re.M | re.S)}


def segments(entry):
    """Wire segments of a net entry as (layer, x1, y1, x2, y2) in um"""
    result = []
    for statement in re.split(r"\+ ROUTED|\n\s*NEW", entry)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
        last = None
        for x, y in points:
            x = last[0] if x == "*" else float(x) / 1000
            y = last[1] if y == "*" else float(y) / 1000
            if last is not None:
                result.append((layer, last[0], last[1], x, y))
            last = (x, y)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="release 1.1 final DEF")
    parser.add_argument("--eco", required=True, help="ECO final DEF")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    eco_text = Path(args.eco).read_text()
    frozen_nets = net_entries(Path(args.frozen).read_text())
    eco_nets = net_entries(eco_text)
    sizes = macro_sizes(args.lef)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", eco_text)
    die = [float(v) / 1000 for v in die.groups()]
    components = eco_text[eco_text.index("\nCOMPONENTS"):eco_text.index("END COMPONENTS")]
    macros = []
    clusters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (\d+) (\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        x, y = float(x) / 1000, float(y) / 1000
        if master.startswith("RM_"):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((x, y, w, h))
        cluster = re.match(r"spare_(\d+)_", name)
        if cluster:
            box = clusters.setdefault(int(cluster.group(1)), [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + 10), max(box[3], y + 7.56)

    with open(args.binding) as stream:
        binding = list(csv.DictReader(stream))
    used = sorted({int(row["cluster"]) for row in binding})
    with open(args.changed) as stream:
        changed = list(csv.DictReader(stream))

    # New wire: every wire of a new or rerouted net, and a tapped net's branch
    wires = []
    for row in changed:
        entry = eco_nets.get(row["net"])
        if entry is None:
            continue
        shapes = segments(entry)
        if row["change"] == "tapped":
            old = set(segments(frozen_nets[row["net"]]))
            shapes = [shape for shape in shapes if shape not in old]
        wires += shapes

    figure, (whole, zoom) = plt.subplots(1, 2, figsize=(12, 5.2), gridspec_kw={"width_ratios": [1.5, 1]})
    xs = [c for b in (clusters[u] for u in used) for c in (b[0], b[2])]
    ys = [c for b in (clusters[u] for u in used) for c in (b[1], b[3])]
    window = (min(xs) - 60, min(ys) - 60, max(xs) + 60, max(ys) + 60)
    for axes in (whole, zoom):
        axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=0.8))
        for x, y, w, h in macros:
            axes.add_patch(Rectangle((x, y), w, h, color="#dddddd", lw=0))
        for cluster, (x1, y1, x2, y2) in clusters.items():
            colour = "#e6550d" if cluster in used else "#9e9e9e"
            axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, color=colour, lw=0))
        for layer, x1, y1, x2, y2 in wires:
            axes.plot([x1, x2], [y1, y2], color=LAYER_COLOURS.get(layer, "black"), lw=0.6 if axes is zoom else 0.3)
        axes.set_aspect("equal")
    whole.set_xlim(die[0], die[2])
    whole.set_ylim(die[1], die[3])
    whole.add_patch(Rectangle(window[:2], window[2] - window[0], window[3] - window[1], fill=False, ls="--", lw=0.8))
    whole.set_title("organza_icr release 1.2: used spare clusters and new wire", fontsize=9)
    zoom.set_xlim(window[0], window[2])
    zoom.set_ylim(window[1], window[3])
    for cluster in used:
        x1, y1, x2, y2 = clusters[cluster]
        zoom.annotate(str(cluster), (x2, y2), fontsize=7, color="#e6550d")
    zoom.set_title(f"{len(used)} clusters, {len(binding)} spares, {len(changed)} nets changed", fontsize=9)
    handles = [plt.Line2D([], [], color=c, label=l) for l, c in LAYER_COLOURS.items() if l != "Metal1"]
    handles.append(Rectangle((0, 0), 1, 1, color="#e6550d", label="used cluster"))
    handles.append(Rectangle((0, 0), 1, 1, color="#9e9e9e", label="free cluster"))
    zoom.legend(handles=handles, fontsize=7, loc="lower right")
    for axes in (whole, zoom):
        axes.tick_params(labelsize=7)
        axes.set_xlabel("um", fontsize=7)
    figure.tight_layout()
    figure.savefig(args.output, dpi=110)
    print(f"picture: {args.output}, {len(wires)} new wire segments")


if __name__ == "__main__":
    main()
