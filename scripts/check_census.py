#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_census.py  Layer census of a layout for the removed layers
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")


def layer_numbers(layer_map_file, deck_file):
    """GDS layer number of each removed layer, from the platform's layer map,
    and from the kit's DRC deck for a layer that the map leaves out (Pad)."""
    numbers = {}
    text = ElementTree.parse(layer_map_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for entry in re.findall(r"'([^']*)'", text):
        match = re.match(r"^\s*(\w+)(\.\w+)?\s*:\s*(\d+)\s*/\s*(\d+)", entry)
        if match and match.group(1) in REMOVED:
            numbers.setdefault(match.group(1), set()).add(int(match.group(3)))
    with open(deck_file) as handle:
        for name, number in re.findall(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*\d+\s*\)", handle.read(), re.M):
            for removed in REMOVED:
                if name.lower() == removed.lower() and removed not in numbers:
                    numbers[removed] = {int(number)}
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        sys.exit("FAIL check_census: no layer number for %s in %s or %s" % (", ".join(missing), layer_map_file, deck_file))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Census of the removed layers in a layout")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    arguments = parser.parse_args()

    import klayout.db as db

    numbers = layer_numbers(arguments.layer_map, arguments.deck)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit("FAIL check_census: cannot read %s (%s)" % (arguments.gds, error))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].is_empty():
        sys.exit("FAIL check_census: %s has no single non-empty top cell" % arguments.gds)
    top = tops[0]

    census = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = db.Region(top.begin_shapes_rec(index)).count() + db.Texts(top.begin_shapes_rec(index)).count()
        if count:
            census[(info.layer, info.datatype)] += count

    print("%-12s %12s" % ("layer", "shapes"))
    for (layer, datatype), count in sorted(census.items()):
        print("%-12s %12d" % ("%d/%d" % (layer, datatype), count))

    found = []
    for name in REMOVED:
        count = sum(value for (layer, _), value in census.items() if layer in numbers[name])
        print("%-6s layer %-8s %8d shapes" % (name, ",".join(str(number) for number in sorted(numbers[name])), count))
        if count:
            found.append("%s (%d shapes)" % (name, count))
    if found:
        print("FAIL check_census: %s in %s" % (", ".join(found), arguments.gds))
        return 1
    print("PASS check_census: %s are empty in %s" % (", ".join(REMOVED), top.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
