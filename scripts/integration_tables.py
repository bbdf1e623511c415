#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py  Pin map and port timing tables for integration
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LOAD_FF = 4.0


def fail(message):
    print("FAIL integration_tables: %s" % message)
    sys.exit(1)


# Pins of the final DEF
def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*-\s+(\S+)\s.*DIRECTION\s+(\w+)", line)
                if start:
                    current = {"name": start.group(1), "direction": start.group(2).lower(), "layers": set()}
                    pins.append(current)
                layer = re.search(r"LAYER\s+(\w+)", line)
                if layer and current:
                    current["layers"].add(layer.group(1))
                place = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place and current:
                    current["x"] = int(place.group(1))
                    current["y"] = int(place.group(2))
    if units is None or die is None or not pins:
        fail("%s has no UNITS, DIEAREA or PINS" % path)
    return units, die, pins


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def pin_map(units, die, pins):
    groups = {}
    for pin in pins:
        if pin["name"] in ("VDD", "VSS"):
            continue
        edge = edge_of(pin, die)
        base, index = split_name(pin["name"])
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        groups.setdefault((edge, base), []).append((along / units, index, pin))

    rows = []
    for (edge, base), members in groups.items():
        members.sort()
        positions = [position for position, _, _ in members]
        steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        if not steps:
            pitch = "-"
        elif len(steps) == 1:
            pitch = "%.3f" % steps[0]
        else:
            pitch = "%.3f to %.3f" % (steps[0], steps[-1])
        indices = [index for _, index, _ in members]
        forward = "south to north" if edge in ("west", "east") else "west to east"
        if indices[0] is None:
            order = "-"
        elif indices == sorted(indices):
            order = "bit 0 first, %s" % forward
        elif indices == sorted(indices, reverse=True):
            order = "highest bit first, %s" % forward
        else:
            order = "mixed"
        layers = sorted(set().union(*(pin["layers"] for _, _, pin in members)))
        name = base if indices[0] is None else "%s[%d:%d]" % (base, max(indices), min(indices))
        rows.append((edge, positions[0], name, members[0][2]["direction"], " ".join(layers),
                     len(members), order, "%.3f" % positions[0], "%.3f" % positions[-1], pitch))
    edge_rank = {"north": 0, "west": 1, "south": 2, "east": 3}
    rows.sort(key=lambda row: (edge_rank[row[0]], row[1]))
    return [(row[0],) + row[2:] for row in rows]


# Liberty models
def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arcs = []
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            body = arc.group(1)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+)", body)
            tables = {}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{(.*?)\}", body, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                values = [float(value) for value in re.search(r'values\("([^"]+)"\)', table.group(2)).group(1).split(",")]
                loads = [float(value) for value in index.group(1).split(",")] if index else None
                tables[table.group(1)] = (loads, values)
            arcs.append({"related": related.group(1) if related else "", "type": kind.group(1) if kind else "", "tables": tables})
        pins[match.group(1)] = arcs
    if not pins:
        fail("%s has no pins" % path)
    return pins


def at_load(table, load):
    loads, values = table
    if loads is None:
        return values[0]
    for low, high, low_value, high_value in zip(loads, loads[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    fail("load %g fF lies outside the table" % load)


def arc_values(arcs, kinds, related_prefix=""):
    found = {}
    for arc in arcs:
        if arc["type"] in kinds and arc["related"].startswith(related_prefix):
            for table in arc["tables"].values():
                found.setdefault(arc["related"], []).append(at_load(table, LOAD_FF))
    return found


def timing_rows(slow, fast):
    groups = {}
    for name in slow:
        base, _ = split_name(name)
        groups.setdefault(base, []).append(name)
    rows = []
    for base in sorted(groups):
        checks = {}
        members = {}
        for corner, pins, kinds, pick in (("setup", slow, ("setup_rising",), max), ("hold", fast, ("hold_rising",), max),
                                          ("late", slow, ("rising_edge", "combinational"), max),
                                          ("early", fast, ("rising_edge", "combinational"), min)):
            for name in groups[base]:
                for related, values in arc_values(pins.get(name, []), kinds).items():
                    key = (corner, related)
                    checks[key] = pick(values + ([checks[key]] if key in checks else []))
                    members.setdefault(related, set()).add(name)
        for related in sorted(members):
            indices = [split_name(name)[1] for name in members[related]]
            label = base if indices[0] is None else "%s[%d:%d]" % (base, max(indices), min(indices))
            cells = []
            for corner in ("setup", "hold", "late", "early"):
                value = checks.get((corner, related))
                cells.append("-" if value is None else "%.1f" % value)
            rows.append((label, related) + tuple(cells))
    return rows


def clock_rows(pins_by_corner):
    rows = []
    for corner, pins in pins_by_corner:
        for clock in ("clk_core", "clk_noc"):
            latencies = {}
            for arc in pins.get(clock, []):
                if arc["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
                    latencies[arc["type"]] = [value for _, values in arc["tables"].values() for value in values]
            if len(latencies) != 2:
                fail("%s has no clock tree path arcs at %s" % (clock, corner))
            rows.append((clock, corner, "%.1f" % min(latencies["min_clock_tree_path"]),
                         "%.1f" % max(latencies["max_clock_tree_path"])))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Integration tables from the final DEF and the Liberty models")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs=3, metavar=("SS", "TT", "FF"), required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    print("Die %.3f x %.3f um, %d pins" % ((die[2] - die[0]) / units, (die[3] - die[1]) / units, len(pins)))
    print()
    print(table(("Edge", "Ports", "Dir", "Layer", "Pins", "Order", "From (um)", "To (um)", "Pitch (um)"),
                pin_map(units, die, pins)))
    print()

    models = [(corner, read_liberty(path)) for corner, path in zip(("SS", "TT", "FF"), args.liberty)]
    print(table(("Clock", "Corner", "Min latency (ps)", "Max latency (ps)"), clock_rows(models)))
    print()
    print(table(("Port", "Related", "Setup SS (ps)", "Hold FF (ps)", "Latest out SS (ps)", "Earliest out FF (ps)"),
                timing_rows(models[0][1], models[2][1])))


if __name__ == "__main__":
    main()
