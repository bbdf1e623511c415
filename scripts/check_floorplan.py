#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets on the placed layout
# ----------------------------------------------------------------------------

import argparse
import bisect
import glob
import os
import re
import sys

EDGES = (("s_axis_", "west"), ("m_axis_", "east"), ("m_axi_", "south"), ("", "north"))
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
ALLOWED_LAYERS = {"M%d" % index for index in range(1, 8)} | {"V%d" % index for index in range(0, 7)}
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
PLAIN_FLOP = re.compile(r"^DFF[HL]QNx[123]_ASAP7_75t_")
TAP_REACH_UM = 30.0


# Inputs
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+([-\d.]+)\s*$", line)
                if match:
                    settings[match.group(1)] = float(match.group(2))
    return settings


def read_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def routing_layers(tech_lef):
    layers = []
    with open(tech_lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
        if match.group(2) in ("ROUTING", "CUT"):
            layers.append(match.group(1))
    return layers


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
    if not match:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"path": path}
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    layout["scale"] = scale
    numbers = [float(value) / scale for value in re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    layout["die"] = (numbers[0], numbers[1], numbers[-2], numbers[-1])

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        rows.append((x, y, x + int(match.group(4)) * int(match.group(5)) / scale))
    layout["rows"] = rows

    components = []
    for entry in sections(text, "COMPONENTS"):
        tokens = entry.split()
        match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        placed = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)) if match else None
        components.append({"name": tokens[1], "master": tokens[2], "placed": placed})
    layout["components"] = components

    pins = []
    for entry in sections(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pins.append({
            "name": name.replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "box": tuple((int(placed.group(1 + index % 2)) + int(layer.group(2 + index))) / scale for index in range(4)) if placed and layer else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    layout["pins"] = pins
    layout["layers_named"] = set(re.findall(r"\b(?:LAYER|TRACKS\s+[XY]\s+-?\d+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER)\s+(\w+)", text))
    layout["layers_named"] |= set(re.findall(r"\+\s+(?:ROUTED|FIXED|NEW|COVER|SHIELD)\s+(M\d+|Pad)\b", text))
    layout["layers_named"] |= set(re.findall(r"\bNEW\s+(M\d+|Pad)\b", text))
    return layout


def core_of(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def size_of(component, sizes):
    width, height = sizes[component["master"]]
    orient = component["placed"][2] if component["placed"] else "N"
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# Checks
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, label, detail):
        print("%-4s %-34s %s" % ("ok" if ok else "FAIL", label, detail))
        if not ok:
            self.failed += 1


def is_macro(component, sizes):
    return component["master"].startswith(("fakeram", "fakeregfile"))


def is_tap(component):
    return component["master"].startswith("TAPCELL")


def check_outline(report, layout, settings, sizes, frozen=None):
    core = core_of(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    if frozen:
        report.item(abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001, "core outline frozen at RTL freeze",
                    "core %.3f x %.3f um (frozen %.3f x %.3f)" % (width, height, frozen[0], frozen[1]))
    aspect = width / height
    target = settings["aspect_ratio"]
    report.item(abs(aspect - target) <= 0.02 and width > height, "aspect ratio, long side west-east",
                "core %.3f x %.3f um, %.3f (target %.2f)" % (width, height, aspect, target))
    report.item(height >= settings["min_core_height"], "core height",
                "%.2f um (at least %.1f)" % (height, settings["min_core_height"]))

    cells = sum(size_of(c, sizes)[0] * size_of(c, sizes)[1] for c in layout["components"] if not is_tap(c))
    utilization = cells / (width * height)
    target = settings["target_utilization"]
    if frozen:
        # The outline was sized for the target at RTL freeze. A later change
        # that shrinks the logic (the clock gates removed the hold
        # multiplexers) leaves it emptier, so only growth past the target is
        # a fault once the outline is frozen.
        report.item(utilization <= target + 0.02, "utilization at the floorplan, frozen outline",
                    "%.1f%% of the core, cells with scan and macros (sized for %.0f%% at RTL freeze)" % (100 * utilization, 100 * target))
    else:
        report.item(abs(utilization - target) <= 0.02, "utilization at the floorplan",
                    "%.1f%% of the core, cells with scan and macros (target %.0f%%)" % (100 * utilization, 100 * target))


def check_macros(report, layout, settings, sizes):
    core = core_of(layout)
    macros = [c for c in layout["components"] if is_macro(c, sizes)]
    boxes = []
    faults = []
    for macro in macros:
        if not macro["placed"]:
            faults.append("%s unplaced" % macro["name"])
            continue
        x, y, orient = macro["placed"]
        width, height = size_of(macro, sizes)
        if orient not in MACRO_ORIENTS:
            faults.append("%s orientation %s" % (macro["name"], orient))
        if abs(round((x - core[0]) / 0.054) * 0.054 - (x - core[0])) > 1e-6 or abs(round((y - core[1]) / 0.27) * 0.27 - (y - core[1])) > 1e-6:
            faults.append("%s off the placement grid" % macro["name"])
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            faults.append("%s outside the core" % macro["name"])
        for other, box in boxes:
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                faults.append("%s overlaps %s" % (macro["name"], other))
        boxes.append((macro["name"], (x, y, x + width, y + height)))
    report.item(len(macros) == 22 and not faults, "macros: R0 or MY, on grid, legal",
                "%d macros%s" % (len(macros), "; " + "; ".join(faults[:6]) if faults else ""))
    return boxes


# Tap cells are left to tapcell, whose cut rows start on the site grid up to
# one site inside the halo.
def check_keepouts(report, layout, settings, sizes, boxes):
    halo = settings["macro_halo"] - 0.054
    intruders = []
    for cell in layout["components"]:
        if is_macro(cell, sizes) or is_tap(cell) or not cell["placed"]:
            continue
        x, y, _ = cell["placed"]
        width, height = size_of(cell, sizes)
        for name, box in boxes:
            if x < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < x + width and y < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < y + height:
                intruders.append("%s near %s" % (cell["name"], name))
    report.item(not intruders, "keep-outs around macros",
                "%.2f um halo, %d cells inside%s" % (settings["macro_halo"], len(intruders), "; " + "; ".join(intruders[:3]) if intruders else ""))


def check_pins(report, layout):
    x_min, y_min, x_max, y_max = layout["die"]
    wrong = []
    count = 0
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        edge = next(edge for prefix, edge in EDGES if pin["name"].startswith(prefix))
        if not pin["box"]:
            wrong.append("%s unplaced" % pin["name"])
            continue
        left, bottom, right, top = pin["box"]
        side = {"west": abs(left - x_min) < 1e-3, "east": abs(right - x_max) < 1e-3,
                "south": abs(bottom - y_min) < 1e-3, "north": abs(top - y_max) < 1e-3}
        if not side[edge] or pin["layer"] != EDGE_LAYERS[edge]:
            wrong.append("%s not on the %s edge on %s" % (pin["name"], edge, EDGE_LAYERS[edge]))
    report.item(count > 0 and not wrong, "pin sides by prefix",
                "%d pins%s" % (count, "; " + "; ".join(wrong[:4]) if wrong else ""))


def check_layers(report, layout, tech_lef):
    layers = routing_layers(tech_lef)
    extra = sorted(set(layers) - ALLOWED_LAYERS)
    report.item(not extra and "M7" in layers, "stack M1 to M7 only",
                "technology layers %s" % (", ".join(extra) if extra else "M1..M7, V0..V6"))
    used = sorted(name for name in layout["layers_named"] if name not in ALLOWED_LAYERS and re.match(r"^(M\d+|V\d+|Pad)$", name))
    report.item(not used, "layers used by the layout", ", ".join(used) if used else "none above M7")


def check_scan(report, layout):
    plain = [c for c in layout["components"] if PLAIN_FLOP.match(c["master"])]
    scan = [c for c in layout["components"] if c["master"].startswith("SDF")]
    others = sorted({c["master"] for c in layout["components"] if c["master"].startswith(("DFF", "DHL", "DLL"))} - {c["master"] for c in plain})
    report.item(not plain and scan, "scan flip-flops swapped",
                "%d scan, %d plain%s%s" % (len(scan), len(plain), "; e.g. " + plain[0]["name"] if plain else "",
                                           "; without a scan twin: " + ", ".join(others) if others else ""))


def check_taps(report, layout, sizes):
    taps = {}
    for cell in layout["components"]:
        if is_tap(cell) and cell["placed"]:
            taps.setdefault(round(cell["placed"][1], 3), []).append(cell["placed"][0])
    for row in taps.values():
        row.sort()

    def near(row_y, x):
        row = taps.get(round(row_y, 3), [])
        index = bisect.bisect_left(row, x)
        return any(0 <= i < len(row) and abs(row[i] - x) <= TAP_REACH_UM for i in (index - 1, index))

    far = []
    for cell in layout["components"]:
        if is_tap(cell) or is_macro(cell, sizes) or not cell["placed"]:
            continue
        x, y, _ = cell["placed"]
        centre = x + size_of(cell, sizes)[0] / 2
        if not (near(y, centre) or (near(y - 0.27, centre) and near(y + 0.27, centre))):
            far.append(cell["name"])
    report.item(not far, "taps within %.0f um" % TAP_REACH_UM,
                "%d cells beyond%s" % (len(far), "; e.g. " + far[0] if far else ""))


# Damage for the self-test
def damage(source, target):
    with open(source) as handle:
        text = handle.read()
    text, flipped = re.subn(r"(-\s+\S+\s+fakeram_256x128\s+\+\s+(?:FIRM|FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FN)\b",
                            lambda match: match.group(1) + "FS", text, count=1)
    die = [int(value) for value in re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    pattern = r"(-\s+s_axis_tdata\\?\[0\\?\]\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))"
    text, moved = re.subn(pattern, lambda match: match.group(1) + str(die[2] - 120) + match.group(3), text, count=1)
    if not flipped or not moved:
        sys.exit("check_floorplan.py: could not damage %s" % source)
    with open(target, "w") as handle:
        handle.write(text)
    print("damaged copy %s: a tile-cache bank flipped to MX, s_axis_tdata[0] moved to the east edge" % target)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed layout to the floorplan and scan targets")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="DEF after macro placement and taps")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--lef", default="build/kit/asap7_tech_7m.lef", help="the derived technology LEF")
    parser.add_argument("--frozen-core", metavar="WxH", help="core outline fixed at RTL freeze, in um")
    parser.add_argument("--damage", nargs=2, metavar=("DEF", "COPY"), help="write a damaged copy of DEF for the self-test")
    arguments = parser.parse_args()

    if arguments.damage:
        damage(*arguments.damage)
        return
    if not arguments.floorplan or not arguments.placed:
        parser.error("--floorplan and --placed are needed")

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("check_floorplan.py: FLOW_HOME is not set")
    for path in (arguments.settings, arguments.floorplan, arguments.placed, arguments.lef):
        if not os.path.isfile(path):
            sys.exit("check_floorplan.py: missing %s" % path)
    settings = read_settings([os.path.join(os.path.dirname(arguments.settings), "kit.tcl"), arguments.settings])
    sizes = read_sizes(os.path.join(flow_home, "platforms", "asap7", "lef"))

    report = Report()
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    frozen = None
    if arguments.frozen_core:
        try:
            frozen = tuple(float(value) for value in arguments.frozen_core.split("x"))
        except ValueError:
            parser.error("--frozen-core takes WIDTHxHEIGHT in um")
        if len(frozen) != 2:
            parser.error("--frozen-core takes WIDTHxHEIGHT in um")
    check_outline(report, floorplan, settings, sizes, frozen)
    boxes = check_macros(report, placed, settings, sizes)
    check_keepouts(report, placed, settings, sizes, boxes)
    check_pins(report, placed)
    check_layers(report, placed, arguments.lef)
    check_scan(report, placed)
    check_taps(report, placed, sizes)

    if report.failed:
        print("check_floorplan: %d of the targets missed in %s" % (report.failed, arguments.placed))
        sys.exit(1)
    print("check_floorplan: every target met in %s" % arguments.placed)


if __name__ == "__main__":
    main()
