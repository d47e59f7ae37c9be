#!/usr/bin/env python3
"""Floorplan and scan check of a placed design"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Targets of the plan and the tolerances allowed here
TARGET_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
DIE_ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
CORE_MARGIN = 20.0
MARGIN_TOLERANCE = 3.0
HALO_MIN = 10.0
CHANNEL_MIN = 60.0
WEST_STRIP = 60.0
EAST_STRIP = 80.0
STRIP_TOLERANCE = 5.0
MIDDLE_MIN = 600.0
SOUTH_CENTRE_TOLERANCE = 60.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_TOP_LAYER = "TopMetal1"
ORIENTATIONS = {"N": "R0", "FS": "MX"}
PIN_SIDES = {
    "west": ["s_axis_*", "sample_clk", "sample_rst_n"],
    "east": ["m_axis_*"],
    "south": ["core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*", "test_clk*"],
}
SOUTH_CENTRE_PINS = ["core_clk", "core_rst_n"]
WEST_GROUPS = ["F", "X", "W0", "W1"]
EAST_GROUPS = ["A", "C"]
SCAN_CHAINS = 8
SCAN_PORTS = ["scan_in*", "scan_out*"]
LOCKUP_LATCH = "sg13g2_dllrq_1"
CLOCK_GATE = "sg13g2_slgcp_1"
SPARE_CELLS = "spare_*"
EPSILON = 0.01

results = {"passed": 0, "failed": 0}
notes = []


def check(name, condition, detail):
    results["passed" if condition else "failed"] += 1
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
    return condition


def read_settings(path):
    """Evaluate the settings in Tcl and return the values that the check uses"""
    script = f"""
source {{{path}}}
foreach name {{target_utilization die_aspect macro_halo channel_min west_strip east_strip mouth_depth
               signal_layers west_column east_column west_pins east_pins south_centre_pins south_pins
               macro_masters scan_twins}} {{
  puts "var\\t$name\\t[join [set $name] \\t]"
}}
foreach {{group query}} $macro_groups {{
  puts "group\\t$group\\t[join $query \\t]"
}}
foreach master $macro_masters {{
  puts "lef\\t$master\\t[macro_view $master .lef]"
}}
puts "lef\\ttech\\t$tech_lef"
puts "lef\\tcells\\t$cell_lef"
"""
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=os.getcwd())
    if run.returncode != 0:
        sys.exit(f"check_floorplan: settings {path} could not be read: {run.stderr.strip()}")
    settings = {"groups": [], "lefs": {}}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "var":
            values = [value for value in fields[2:] if value != ""]
            settings[fields[1]] = values
        elif fields[0] == "group":
            settings["groups"].append((fields[1], fields[2], fields[3], int(fields[4])))
        elif fields[0] == "lef":
            settings["lefs"][fields[1]] = fields[2]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^[ \t]*(?:MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SCANCHAINS|NETS|SPECIALNETS)\b.*?;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = [statement.strip() for statement in match.group(2).split(";")
                                    if statement.strip().startswith("-")]
    return sections


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"check_floorplan: {path} has no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        sys.exit(f"check_floorplan: {path} has no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                           text, re.M):
        site = row.group(1)
        if site not in sizes:
            sys.exit(f"check_floorplan: {path} has rows of site {site}, which no LEF defines")
        x, y, count, step = (int(value) for value in row.groups()[1:])
        design["rows"].append([x / scale, y / scale, (x + count * step) / scale, y / scale + sizes[site][1]])
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            sys.exit(f"check_floorplan: {path} has no {name} section")

    design["components"] = {}
    for statement in sections["COMPONENTS"]:
        fields = statement.split()
        name = fields[1].replace("\\", "")
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][name] = (fields[2], location)

    design["pins"] = {}
    for statement in sections["PINS"]:
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None

    design["blockages"] = []
    for statement in sections.get("BLOCKAGES", []):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if statement.split()[1] == "PLACEMENT" and rect:
            kind = "soft" if "SOFT" in statement else "hard"
            design["blockages"].append((kind, [int(value) / scale for value in rect.groups()]))

    design["nets"] = {}
    for statement in sections.get("NETS", []):
        name = statement.split()[1].replace("\\", "")
        design["nets"][name] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]

    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", " ".join(sections.get("NETS", []))))
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)",
                                             " ".join(sections.get("SPECIALNETS", []))))
    return design


def core_box(design):
    rows = design["rows"]
    if not rows:
        sys.exit(f"check_floorplan: {design['path']} has no rows")
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows)]


def dictionary_key(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower())
            for part in re.split(r"(\d+)", name) if part]


def find_macros(design, settings, sizes):
    """Macros named as in the floorplan (F0, X, A3 ...), with their boxes and orientations"""
    taken = set()
    macros = {}
    for group, master, pattern, count in settings["groups"]:
        names = sorted((name for name, (cell, _) in design["components"].items()
                        if cell == master and fnmatch.fnmatchcase(name, pattern) and name not in taken),
                       key=dictionary_key)
        if not check(f"macro group {group}", len(names) == count,
                     f"{len(names)} instances of {master} match {pattern}, {count} expected"):
            continue
        for index, name in enumerate(names):
            taken.add(name)
            cell, location = design["components"][name]
            width, height = sizes[cell]
            x, y, orient = location
            macros[group if count == 1 else f"{group}{index}"] = {
                "name": name, "box": [x, y, x + width, y + height], "orient": orient}
    loose = [name for name, (cell, _) in design["components"].items()
             if cell in settings["macro_masters"] and name not in taken]
    check("macro groups complete", not loose, f"{len(loose)} macros in no group {loose[:3]}")
    return macros


def overlaps(first, second):
    return first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and \
        first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON


def check_settings(settings):
    check("settings: utilization target", abs(float(settings["target_utilization"][0]) - TARGET_UTILIZATION) < 1e-9,
          f"{settings['target_utilization'][0]}, plan {TARGET_UTILIZATION}")
    check("settings: die aspect", abs(float(settings["die_aspect"][0]) - DIE_ASPECT) < 1e-9,
          f"{settings['die_aspect'][0]}, plan {DIE_ASPECT}")
    check("settings: halo", float(settings["macro_halo"][0]) >= HALO_MIN,
          f"{settings['macro_halo'][0]} um, at least {HALO_MIN}")
    check("settings: channel", float(settings["channel_min"][0]) >= CHANNEL_MIN,
          f"{settings['channel_min'][0]} um, at least {CHANNEL_MIN}")
    low, high = settings["signal_layers"]
    check("settings: signal layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
          f"{low} to {high}, within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    orients = [item for item in settings["west_column"] + settings["east_column"]
               if item in ("R0", "MX", "R90", "R180", "R270", "MY", "MXR90", "MYR90")]
    check("settings: orientations", all(item in ("R0", "MX") for item in orients),
          f"{sorted(set(orients))}, only R0 and MX allowed")
    for side, key in (("west", "west_pins"), ("east", "east_pins")):
        check(f"settings: {side} pins", sorted(settings[key]) == sorted(PIN_SIDES[side]),
              f"{settings[key]}, plan {PIN_SIDES[side]}")
    south = settings["south_centre_pins"] + settings["south_pins"]
    check("settings: south pins", sorted(south) == sorted(PIN_SIDES["south"]),
          f"{south}, plan {PIN_SIDES['south']}")


def check_outline(start, placed, sizes):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check("die aspect", abs(aspect / DIE_ASPECT - 1) <= ASPECT_TOLERANCE,
          f"{width:.2f} x {height:.2f} um, {aspect:.4f} against {DIE_ASPECT} within {ASPECT_TOLERANCE:.1%}")
    core = core_box(placed)
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    check("core margin", all(abs(margin - CORE_MARGIN) <= MARGIN_TOLERANCE for margin in margins),
          f"west, south, east, north {', '.join(f'{margin:.2f}' for margin in margins)} um, "
          f"{CORE_MARGIN} within {MARGIN_TOLERANCE}")
    check("same outline", start["die"] == placed["die"] and core_box(start) == core,
          f"floorplan die {start['die']}, placed die {placed['die']}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({cell for cell, _ in start["components"].values() if cell not in sizes})
    if not check("cell sizes", not missing, f"{len(missing)} cells without a LEF size {missing[:3]}"):
        return
    start_area = sum(sizes[cell][0] * sizes[cell][1] for cell, _ in start["components"].values())
    utilization = start_area / core_area
    check("starting utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2%} of the core ({start_area:.0f} of {core_area:.0f} um2), "
          f"{TARGET_UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}")
    placed_area = sum(sizes[cell][0] * sizes[cell][1] for cell, _ in placed["components"].values()
                      if cell in sizes)
    notes.append(f"placed utilization {placed_area / core_area:.2%} with scan flops and repair buffers")
    return core


def check_macros(placed, settings, macros, core):
    halo = float(settings["macro_halo"][0])
    for key, macro in sorted(macros.items()):
        check(f"macro {key} orientation", macro["orient"] in ORIENTATIONS,
              f"{macro['orient']} ({macro['name']}), allowed {sorted(ORIENTATIONS)}")
        box = macro["box"]
        check(f"macro {key} in core", box[0] >= core[0] - EPSILON and box[1] >= core[1] - EPSILON and
              box[2] <= core[2] + EPSILON and box[3] <= core[3] + EPSILON, f"box {box}")
        keep_out = [box[0] - halo + EPSILON, box[1] - halo + EPSILON, box[2] + halo - EPSILON, box[3] + halo - EPSILON]
        rows = [row for row in placed["rows"] if overlaps(keep_out, row)]
        check(f"macro {key} halo", not rows, f"{len(rows)} rows within {halo} um")
    boxes = sorted(macros.items())
    crossed = [(first, second) for index, (first, one) in enumerate(boxes)
               for second, other in boxes[index + 1:] if overlaps(one["box"], other["box"])]
    check("macro overlap", not crossed, f"{len(crossed)} overlapping pairs {crossed[:3]}")


def check_columns(placed, settings, macros, core):
    west = {key: macro for key, macro in macros.items() if re.sub(r"\d+$", "", key) in ("F",) or key in WEST_GROUPS}
    east = {key: macro for key, macro in macros.items() if re.sub(r"\d+$", "", key) in EAST_GROUPS}
    if not check("columns found", west and east, f"{len(west)} west, {len(east)} east macros"):
        return
    halo = float(settings["macro_halo"][0])
    for side, column in (("west", west), ("east", east)):
        edges = {round(macro["box"][0], 3) for macro in column.values()}
        check(f"{side} column aligned", len(edges) == 1, f"west edges at {sorted(edges)}")
    west_x2 = max(macro["box"][2] for macro in west.values())
    east_x1 = min(macro["box"][0] for macro in east.values())
    middle = east_x1 - west_x2 - 2 * halo
    check("middle", middle >= MIDDLE_MIN, f"{middle:.1f} um between the halos, at least {MIDDLE_MIN}")
    west_strip = min(macro["box"][0] for macro in west.values()) - core[0]
    east_strip = core[2] - max(macro["box"][2] for macro in east.values())
    check("west strip", abs(west_strip - WEST_STRIP) <= STRIP_TOLERANCE, f"{west_strip:.1f} um, plan {WEST_STRIP}")
    check("east strip", abs(east_strip - EAST_STRIP) <= STRIP_TOLERANCE, f"{east_strip:.1f} um, plan {EAST_STRIP}")
    order = sorted(west, key=lambda key: -west[key]["box"][1])
    check("west column ends", order[0] == "W0" and order[-1] == "W1",
          f"north to south {' '.join(order)}, W0 north and W1 south")

    for side, column in (("west", west), ("east", east)):
        stack = sorted(column.items(), key=lambda item: -item[1]["box"][1])
        inner = west_x2 if side == "west" else east_x1
        pairs = 0
        for index, (key, macro) in enumerate(stack):
            box = macro["box"]
            pins_north = macro["orient"] == "FS"
            if pins_north:
                neighbour = stack[index - 1][1] if index > 0 else None
                gap = (neighbour["box"][1] if neighbour else core[3]) - box[3]
                back = (box[1] - stack[index + 1][1]["box"][3]) if index + 1 < len(stack) else box[1] - core[1]
            else:
                neighbour = stack[index + 1][1] if index + 1 < len(stack) else None
                gap = box[1] - (neighbour["box"][3] if neighbour else core[1])
                back = (stack[index - 1][1]["box"][1] - box[3]) if index > 0 else core[3] - box[3]
            check(f"macro {key} channel", gap >= CHANNEL_MIN - EPSILON,
                  f"{gap:.1f} um in front of its pins, at least {CHANNEL_MIN}")
            check(f"macro {key} back", back >= halo - EPSILON, f"{back:.1f} um behind it, at least {halo}")
            if neighbour and not pins_north and neighbour["orient"] == "FS":
                pairs += 1
            channel = [box[0], box[3], box[2], box[3] + gap] if pins_north else [box[0], box[1] - gap, box[2], box[1]]
            mouth_x = [inner - float(settings["mouth_depth"][0]), inner] if side == "west" else \
                [inner, inner + float(settings["mouth_depth"][0])]
            mouth = [mouth_x[0], channel[1] + halo, mouth_x[1], channel[3] - halo]
            soft = [rect for kind, rect in placed["blockages"] if kind == "soft" and overlaps(rect, mouth)]
            check(f"macro {key} channel mouth", bool(soft), f"{len(soft)} soft blockages at the {side} column's inner edge")
        check(f"{side} facing pairs", pairs == len(stack) // 2, f"{pairs} pairs of {len(stack)} macros")


def port_side(location, die):
    x, y = location
    if abs(x - die[0]) < 1:
        return "west"
    if abs(x - die[2]) < 1:
        return "east"
    if abs(y - die[1]) < 1:
        return "south"
    if abs(y - die[3]) < 1:
        return "north"
    return "inside"


def check_pins(placed):
    die = placed["die"]
    wrong = []
    for name, location in sorted(placed["pins"].items()):
        wanted = [side for side, patterns in PIN_SIDES.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        side = port_side(location, die) if location else "unplaced"
        if not wanted or side != wanted[0]:
            wrong.append(f"{name} on {side}, wanted {wanted[0] if wanted else 'no side'}")
    check("pin sides", not wrong, f"{len(placed['pins'])} ports, {len(wrong)} misplaced {wrong[:4]}")
    centre = (die[0] + die[2]) / 2
    far = [name for name in SOUTH_CENTRE_PINS
           if name not in placed["pins"] or placed["pins"][name] is None
           or abs(placed["pins"][name][0] - centre) > SOUTH_CENTRE_TOLERANCE]
    check("south centre pins", not far, f"{SOUTH_CENTRE_PINS} within {SOUTH_CENTRE_TOLERANCE} um of x = {centre:.1f}, "
          f"off: {far}")


def check_layers(placed):
    above = sorted(layer for layer in placed["signal_layers"] if layer not in SIGNAL_LAYERS)
    check("signal layers", not above, f"wires on {sorted(placed['signal_layers']) or 'none yet'}, "
          f"none above {SIGNAL_LAYERS[-1]}")
    if not placed["signal_layers"]:
        notes.append("no signal wires yet, so the signal layers were checked in the settings only")
    known = SIGNAL_LAYERS + [SUPPLY_TOP_LAYER]
    above = sorted(layer for layer in placed["supply_layers"]
                   if layer not in known and not layer.startswith(("Via", "via", "TopVia")))
    check("supply layers", not above, f"supply wires on {len(placed['supply_layers'])} layers and vias, "
          f"none above {SUPPLY_TOP_LAYER}: {above}")


def check_scan(start, placed, settings):
    twins = dict(zip(settings["scan_twins"][0::2], settings["scan_twins"][1::2]))
    plain = [name for name, (cell, _) in placed["components"].items() if cell in twins]
    scan = [name for name, (cell, _) in placed["components"].items() if cell in twins.values()]
    spares = [name for name in scan if fnmatch.fnmatchcase(name, SPARE_CELLS)]
    flops = [name for name, (cell, _) in start["components"].items() if cell in twins or cell in twins.values()]
    check("scan flops", not plain and scan and len(scan) - len(spares) == len(flops),
          f"{len(scan) - len(spares)} scan flops and {len(spares)} spare scan flops, {len(plain)} plain flops left, "
          f"{len(flops)} flops synthesized")
    spare_cells = [name for name in placed["components"] if fnmatch.fnmatchcase(name, SPARE_CELLS)]
    if spare_cells:
        notes.append(f"{len(spare_cells)} spare cells, {len(spares)} of them scan flops")
    gates = [cell for cell, _ in start["components"].values() if cell == CLOCK_GATE]
    kept = [cell for cell, _ in placed["components"].values() if cell == CLOCK_GATE]
    check("clock gates kept", len(gates) == len(kept), f"{len(kept)} of {len(gates)} {CLOCK_GATE}")
    chains = trace_chains(placed, twins.values())
    if chains is None:
        notes.append("no scan_in port drives a scan input yet: chains not stitched, chain count and balance not checked")
        return
    traced = {index: chain for index, chain in chains.items() if chain["end"] == f"scan_out[{index}]"}
    broken = [f"{index}: {chain['end']}" for index, chain in sorted(chains.items()) if index not in traced]
    check("scan chain count", len(traced) == SCAN_CHAINS and len(chains) == SCAN_CHAINS,
          f"{len(traced)} chains traced from scan_in to scan_out of {len(chains)} started, {SCAN_CHAINS} planned"
          + (f", broken {broken[:3]}" if broken else ""))
    lengths = [len(chain["flops"]) for _, chain in sorted(traced.items())]
    check("scan chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1,
          f"lengths {lengths}, within one of each other")
    stitched = sum(lengths)
    check("scan chains complete", stitched == len(scan),
          f"{stitched} of {len(scan)} scan flops in the chains, spare flops included")
    lockups = sum(chain["lockups"] for chain in traced.values())
    notes.append(f"{lockups} lockup latches in the chains")
    die = placed["die"]
    ports = sorted(name for name in placed["pins"] if any(fnmatch.fnmatchcase(name, pattern) for pattern in SCAN_PORTS))
    off = [f"{name} on {port_side(placed['pins'][name], die) if placed['pins'][name] else 'unplaced'}"
           for name in ports if not placed["pins"][name] or port_side(placed["pins"][name], die) != "south"]
    check("scan ports south", len(ports) == 2 * SCAN_CHAINS and not off,
          f"{len(ports)} scan ports, {len(off)} off the south edge {off[:3]}")


def trace_chains(placed, scan_masters):
    """Follow each chain from scan_in through scan inputs and lockup latches to a scan_out port.
    Buffers and inverter pairs that timing repair put on a chain's wire are followed."""
    pin_net = {}
    for net, members in placed["nets"].items():
        for member in members:
            pin_net[member] = net
    cells = {name: cell for name, (cell, _) in placed["components"].items()}
    scan_masters = set(scan_masters)

    def successors(net):
        found = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for owner, pin in placed["nets"].get(current, []):
                cell = cells.get(owner, "")
                if pin == "SCD" and cell in scan_masters:
                    found.append(("flop", owner, inverted))
                elif pin == "D" and cell == LOCKUP_LATCH:
                    found.append(("latch", owner, inverted))
                elif owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                elif pin == "A" and cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    frontier.append((pin_net.get((owner, "X")), inverted))
                elif pin == "A" and cell.startswith("sg13g2_inv"):
                    frontier.append((pin_net.get((owner, "Y")), not inverted))
        return found

    chains = {}
    for index in range(SCAN_CHAINS * 2):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            continue
        chain = {"flops": [], "lockups": 0, "end": "no scan input on the net of scan_in"}
        visited = set()
        while True:
            if net in visited:
                chain["end"] = f"a loop at net {net}"
                break
            visited.add(net)
            found = successors(net)
            if len(found) != 1:
                chain["end"] = f"{len(found)} scan successors of net {net}"
                break
            kind, name, inverted = found[0]
            if inverted:
                chain["end"] = f"an inverted link into {name}"
                break
            if kind == "port":
                chain["end"] = name
                break
            if kind == "flop":
                chain["flops"].append(name)
            else:
                chain["lockups"] += 1
            net = pin_net.get((name, "Q"))
            if net is None:
                chain["end"] = f"{name} has no output net"
                break
        if chain["flops"] or chain["end"].startswith("scan_out"):
            chains[index] = chain
    return chains if chains else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan and placement")
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    arguments = parser.parse_args()

    print(f"check_floorplan: {arguments.placed} against the plan's floorplan and scan targets", flush=True)
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(settings["lefs"].values())
    start = read_def(arguments.floorplan, sizes)
    placed = read_def(arguments.placed, sizes)

    check_settings(settings)
    core = check_outline(start, placed, sizes)
    if core:
        macros = find_macros(placed, settings, sizes)
        check_macros(placed, settings, macros, core)
        check_columns(placed, settings, macros, core)
    check_pins(placed)
    check_layers(placed)
    check_scan(start, placed, settings)

    for note in notes:
        print(f"note: {note}")
    print(f"check_floorplan: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
