#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stack.py  Seven-metal ASAP7 technology views from the kit
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
NAMES_REMOVED = re.compile(r"(?<![\w.])(%s)(?![\w])" % "|".join(REMOVED))

STDCELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
MACRO_LEFS = [
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
    "fakeram7_128x64.lef",
    "fakeregfile_64x64.lef",
]

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|UNITS|PROPERTYDEFINITIONS)\b\s*(\S*)")


# LEF statements
def split_statements(lines):
    """Group the LEF into top-level blocks and single lines."""
    items = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = BLOCK_START.match(line)
        if not match:
            items.append(("line", None, None, [line]))
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end_name = name if kind not in ("UNITS", "PROPERTYDEFINITIONS") else kind
        end = re.compile(r"^\s*END\s+%s\s*$" % re.escape(end_name))
        block = [line]
        index += 1
        while index < len(lines):
            block.append(lines[index])
            index += 1
            if end.match(block[-1]):
                break
        else:
            sys.exit("stack.py: block %s %s has no END" % (kind, name))
        items.append(("block", kind, name, block))
    return items


def layers_named(block):
    return {m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M)}


def strip_properties(kind, name, block, removed):
    """Drop PROPERTY statements inside a kept block that name a removed layer."""
    text = "".join(block)
    pattern = re.compile(r"^[ \t]*PROPERTY\s+(\w+)\s+\"(.*?)\"\s*;[^\n]*\n", re.M | re.S)

    def keep(match):
        if NAMES_REMOVED.search(match.group(2)):
            removed.append("PROPERTY %s in %s %s" % (match.group(1), kind, name))
            return ""
        return match.group(0)

    return pattern.sub(keep, text).splitlines(keepends=True)


def derive_lef(source, target):
    with open(source) as handle:
        lines = handle.readlines()

    removed = []
    kept = []
    for item, kind, name, block in split_statements(lines):
        if item == "line":
            kept.extend(block)
            continue
        if kind == "LAYER" and name in REMOVED:
            removed.append("LAYER %s" % name)
            continue
        if kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and layers_named(block) & set(REMOVED):
            removed.append("%s %s (%s)" % (kind, name, " ".join(sorted(layers_named(block) & set(REMOVED)))))
            continue
        kept.extend(strip_properties(kind, name, block, removed))

    text = "".join(kept)
    left = sorted({m.group(1) for m in NAMES_REMOVED.finditer(re.sub(r"#[^\n]*", "", text))})
    if left:
        sys.exit("stack.py: %s still named in %s" % (", ".join(left), target))

    with open(target, "w") as handle:
        handle.write(text)
    return removed


# KLayout technology
def derive_lyt(source, target, map_target, layer_properties, lef_files):
    tree = ElementTree.parse(source)
    root = tree.getroot()
    removed = []

    root.find("name").text = "ASAP7 seven-metal"
    root.find("base-path").text = os.path.dirname(os.path.abspath(target))
    root.find("layer-properties_file").text = os.path.basename(layer_properties)

    lefdef = root.find("reader-options/lefdef")
    layer_map = lefdef.find("layer-map")
    entries = re.findall(r"'([^']*)'", layer_map.text)
    kept = []
    for entry in entries:
        if NAMES_REMOVED.search(entry.split(":")[0]):
            removed.append("layer map %s" % entry)
        else:
            kept.append(entry)
    layer_map.text = "layer_map(%s)" % ";".join("'%s'" % entry for entry in kept)
    with open(map_target, "w") as handle:
        handle.write("# Seven-metal ASAP7 layer map, written by scripts/stack.py (make stack)\n")
        for entry in kept:
            handle.write("%s\n" % entry)

    # Relative LEF paths would count from the DEF's folder, so every path is absolute
    for element in lefdef.findall("lef-files"):
        lefdef.remove(element)
    position = list(lefdef).index(lefdef.find("produce-routing")) + 3
    for offset, path in enumerate(lef_files):
        element = ElementTree.Element("lef-files")
        element.text = path
        element.tail = "\n   "
        lefdef.insert(position + offset, element)

    connectivity = root.find("connectivity")
    for element in list(connectivity):
        if element.tag in ("connection", "symbols") and NAMES_REMOVED.search(element.text.split("=")[0]):
            removed.append("%s %s" % (element.tag, element.text))
            connectivity.remove(element)

    tree.write(target, encoding="utf-8", xml_declaration=True)
    return removed


def derive_lyp(source, target):
    tree = ElementTree.parse(source)
    removed = []
    layer_name = re.compile(r"^\s*\d+\s*/\s*\d+\s+(\S+)")
    for parent in tree.getroot().iter():
        for element in list(parent):
            if element.tag != "properties":
                continue
            name = element.findtext("name") or ""
            match = layer_name.match(name)
            if match and match.group(1) in REMOVED:
                removed.append("display %s" % " ".join(name.split()))
                parent.remove(element)
    tree.write(target, encoding="utf-8", xml_declaration=True)
    return removed


def main():
    parser = argparse.ArgumentParser(description="Derive the seven-metal ASAP7 stack")
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("stack.py: FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    for path in [tech_lef, os.path.join(platform, "KLayout", "asap7.lyt"), os.path.join(platform, "KLayout", "asap7.lyp")]:
        if not os.path.isfile(path):
            sys.exit("stack.py: missing %s" % path)

    os.makedirs(arguments.out, exist_ok=True)
    lef_out = os.path.join(arguments.out, "asap7_tech_7m.lef")
    lyt_out = os.path.join(arguments.out, "asap7_7m.lyt")
    lyp_out = os.path.join(arguments.out, "asap7_7m.lyp")
    map_out = os.path.join(arguments.out, "asap7_7m.map")

    removed = derive_lef(tech_lef, lef_out)

    lefs = [os.path.abspath(lef_out)]
    lefs += [os.path.join(platform, "lef", name) for name in STDCELL_LEFS + MACRO_LEFS]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit("stack.py: missing %s" % path)
    removed += derive_lyt(os.path.join(platform, "KLayout", "asap7.lyt"), lyt_out, map_out, lyp_out,
                          [os.path.realpath(path) for path in lefs])
    removed += derive_lyp(os.path.join(platform, "KLayout", "asap7.lyp"), lyp_out)

    for line in removed:
        print("removed %s" % line)
    print("wrote %s, %s, %s, %s (%d items removed)" % (lef_out, lyt_out, lyp_out, map_out, len(removed)))


if __name__ == "__main__":
    main()
