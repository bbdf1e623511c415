#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_gating.py  Gated flip-flop share by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
DECLARATION = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(text):
    print("FAIL report_gating: %s" % text)
    sys.exit(1)


def unit_of(name):
    name = name.lstrip("\\").strip()
    top = name.split(".", 1)[0]
    return top if top.startswith("u_") and "." in name else "(top level)"


def read_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))

    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail("%s holds %d modules, a flat netlist holds one" % (path, len(modules)))
    if not re.search(r"^\s*endmodule\b", text, re.M):
        fail("%s ends without endmodule" % path)

    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = []
    end = 0
    for match in INSTANCE.finditer(body):
        skipped = body[end:match.start()]
        end = match.end()
        master, name, connections = match.groups()
        if master in DECLARATION:
            continue
        for statement in skipped.split(";"):
            words = statement.split()
            if words and words[0] not in DECLARATION:
                fail("unparsed statement before cell %s: %.60s" % (name.strip(), " ".join(words)))
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(connections)}
        cells.append((master, name.strip(), pins))
    for statement in body[end:].split(";"):
        words = statement.split()
        if words and words[0] not in DECLARATION:
            fail("unparsed statement after the last cell: %.60s" % " ".join(words))
    if not cells:
        fail("no cells in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Flip-flops behind clock gates, by top-level unit")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist (synth.v)")
    parser.add_argument("--out", help="report file, also printed")
    arguments = parser.parse_args()

    cells = read_cells(arguments.netlist)

    # Drivers of clock nets
    driver = {}
    for master, name, pins in cells:
        if GATE.match(master):
            if not pins.get("GCLK"):
                fail("clock gate %s has no GCLK net" % name)
            driver[pins["GCLK"]] = ("gate", name)
        elif BUFFER.match(master) and pins.get("Y"):
            driver[pins["Y"]] = ("buffer", pins.get("A", ""))

    def gated(net):
        for _ in range(64):
            kind, source = driver.get(net, ("none", ""))
            if kind == "gate":
                return True
            if kind != "buffer":
                return False
            net = source
        fail("buffer chain on clock net %s does not end" % net)

    flops = collections.Counter()
    behind = collections.Counter()
    gates = collections.Counter()
    for master, name, pins in cells:
        unit = unit_of(name)
        if FLOP.match(master):
            clock = pins.get("CLK")
            if not clock:
                fail("flip-flop %s has no CLK net" % name)
            flops[unit] += 1
            behind[unit] += gated(clock)
        elif GATE.match(master):
            gates[unit] += 1
    if not flops:
        fail("no flip-flops in %s" % arguments.netlist)

    lines = ["%-16s %8s %8s %7s %6s" % ("unit", "flops", "gated", "share", "gates")]
    for unit in sorted(set(flops) | set(gates)):
        share = 100.0 * behind[unit] / flops[unit] if flops[unit] else 0.0
        lines.append("%-16s %8d %8d %6.1f%% %6d" % (unit, flops[unit], behind[unit], share, gates[unit]))
    total, total_behind = sum(flops.values()), sum(behind.values())
    lines.append("%-16s %8d %8d %6.1f%% %6d" % ("total", total, total_behind, 100.0 * total_behind / total,
                                                 sum(gates.values())))
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
