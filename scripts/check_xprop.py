#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_xprop.py  Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import subprocess
import sys

INPUTS = [
    ("clk_core", 1), ("clk_noc", 1), ("rst_core_n", 1), ("rst_noc_n", 1), ("scan_en", 1), ("test_mode", 1),
    ("scan_in", 16), ("s_axis_tdata", 32), ("s_axis_tvalid", 1), ("s_axis_tlast", 1), ("s_axis_tuser", 2),
    ("m_axi_awready", 1), ("m_axi_wready", 1), ("m_axi_bresp", 2), ("m_axi_bvalid", 1), ("m_axi_arready", 1),
    ("m_axi_rdata", 256), ("m_axi_rresp", 2), ("m_axi_rlast", 1), ("m_axi_rvalid", 1),
]
OUTPUTS = [
    ("scan_out", 16), ("s_axis_tready", 1), ("m_axis_tdata", 32), ("m_axis_tvalid", 1), ("m_axis_tlast", 1),
    ("m_axis_tuser", 3), ("m_axi_awaddr", 40), ("m_axi_awlen", 8), ("m_axi_awvalid", 1), ("m_axi_wdata", 256),
    ("m_axi_wstrb", 32), ("m_axi_wlast", 1), ("m_axi_wvalid", 1), ("m_axi_bready", 1), ("m_axi_araddr", 40),
    ("m_axi_arlen", 8), ("m_axi_arvalid", 1), ("m_axi_rready", 1),
]
CONTROLS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axi_awvalid", "m_axi_wvalid",
            "m_axi_bready", "m_axi_arvalid", "m_axi_rready"]
CELL_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

CORE_PERIOD = 909
NOC_PERIOD = 1250
RESET_CYCLES = 64
FIRST_CHECKED = 32
CYCLES_AFTER = 400
TIMEOUT = 1800

# Both resets are held for 64 NoC cycles, twice the specification's minimum,
# with the stream idle and the NoC ready. The outputs are sampled at every
# falling core edge from the 32nd core cycle of reset until 400 cycles after
# the release, so they must be known by the end of a reset of minimum length.
BENCH = """`timescale 1ps/1ps
module xprop_bench;
%(declarations)s
  int cycle = 0;

  bgc dut (
%(connections)s
  );

  always #%(core_half)d clk_core = ~clk_core;
  always #%(noc_half)d clk_noc = ~clk_noc;

  initial begin
%(zeros)s
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    #%(release)d;
    rst_noc_n = 1'b1;
    rst_core_n = 1'b1;
    #%(after)d;
    $display("RESULT finished at %%0d ps", $time);
    $finish;
  end

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle >= %(first)d) begin
%(checks)s
    end
  end
endmodule
"""


def fail(message):
    print("FAIL check_xprop: %s" % message)
    return 1


def netlist_ports(netlist):
    """Port names of module bgc with their bench signals. Yosys writes each
    bit as an escaped name (scan_in[0]), OpenROAD may write whole vectors."""
    body = re.search(r"^module bgc\b.*?;(.*?)^endmodule", netlist, re.M | re.S)
    if not body:
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", body.group(1), re.M):
        plain = name.lstrip("\\")
        name = name + " " if name.startswith("\\") else name
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", plain)
        if bit:
            ports[(bit.group(1), int(bit.group(2)))] = (direction, name)
        elif msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[(plain, index)] = (direction, None)
        else:
            ports[(plain, None)] = (direction, name)
    return ports


def connections(ports):
    """Named connections, or a list of the ports that differ from the bench."""
    expected = {}
    for direction, signals in (("input", INPUTS), ("output", OUTPUTS)):
        for name, width in signals:
            for index in ([None] if width == 1 else range(width)):
                expected[(name, index)] = direction
    differences = []
    for key in sorted(set(expected) | set(ports), key=str):
        label = key[0] if key[1] is None else "%s[%d]" % key
        if key not in ports:
            differences.append(label + " missing")
        elif key not in expected:
            differences.append(label + " unknown")
        elif ports[key][0] != expected[key]:
            differences.append("%s is an %s" % (label, ports[key][0]))
    if differences:
        return None, differences

    lines = []
    for name, width in INPUTS + OUTPUTS:
        if width > 1 and ports[(name, 0)][1]:
            lines.extend("    .%s(%s[%d])" % (ports[(name, index)][1], name, index) for index in range(width))
        else:
            lines.append("    .%s(%s)" % (ports.get((name, None), (None, name))[1] or name, name))
    return ",\n".join(lines), []


def cell_models(kit, tags, path):
    """One file with the kit's models for every threshold voltage in the
    netlist. The kit ships only the RVT models, so the others are renamed
    copies. Flip-flops get a clock-to-output delay of 10 ps, so that
    zero-delay clock buffers and gates cannot race the data they capture."""
    sources = []
    for family in CELL_FAMILIES:
        found = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_%s_RVT_*.v" % family)))
        if not found:
            return "no %s cell models in %s" % (family, kit)
        sources.append(found[-1])
    sources.append(os.path.join(kit, "empty.v"))
    if not os.path.isfile(sources[-1]):
        return "no %s" % sources[-1]

    text = []
    for source in sources:
        module = ""
        with open(source) as handle:
            for line in handle:
                declared = re.match(r"module (\w+)", line)
                module = declared.group(1) if declared else module
                if re.match(r"(DFF|SDF)", module):
                    line = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", line)
                text.append(line)
    text = "".join(text)
    if len(re.findall(r"buf #0\.01 \(", text)) < 10:
        return "the flip-flop models in %s have an unexpected form" % kit

    with open(path, "w") as handle:
        for tag in sorted(tags):
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + tag, text))
    return None


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    parser.add_argument("--netlist", default="build/flow/final.v", help="gate-level netlist of bgc")
    parser.add_argument("--cells", help="folder of the kit's cell models")
    parser.add_argument("--models", default="sim/fake*.sv", help="glob of the macro models")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # Netlist and its ports
    if not os.path.isfile(arguments.netlist):
        return fail("no netlist %s" % arguments.netlist)
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    ports = netlist_ports(netlist)
    if ports is None:
        return fail("%s has no module bgc" % arguments.netlist)
    wiring, differences = connections(ports)
    if differences:
        return fail("the ports of %s differ from the interface: %s" % (arguments.netlist, ", ".join(differences[:10])))

    # Cell and macro models
    if not arguments.cells:
        if not os.environ.get("FLOW_HOME"):
            return fail("FLOW_HOME is not set and no --cells given")
        arguments.cells = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(arguments.work, exist_ok=True)
    tags = set(re.findall(r"^\s*\w+_ASAP7_75t_([A-Z]+)\s", netlist, re.M)) | {"R"}
    cells = os.path.join(arguments.work, "cells.v")
    problem = cell_models(arguments.cells, tags, cells)
    if problem:
        return fail(problem)
    macros = sorted(glob.glob(arguments.models))
    if not macros:
        return fail("no macro models match %s" % arguments.models)

    # Bench
    bench = os.path.join(arguments.work, "xprop_bench.sv")
    declarations = "\n".join("  logic %s%s;" % ("" if width == 1 else "[%d:0] " % (width - 1), name)
                             for name, width in INPUTS + OUTPUTS)
    zeros = "\n".join("    %s = '0;" % name for name, _ in INPUTS)
    checks = "\n".join("      if ($isunknown(%s)) $display(\"UNKNOWN %s %%0d %%b\", $time, %s);" % (name, name, name)
                       for name in CONTROLS)
    release = RESET_CYCLES * NOC_PERIOD
    with open(bench, "w") as handle:
        handle.write(BENCH % {"declarations": declarations, "connections": wiring, "zeros": zeros,
                              "checks": checks, "core_half": CORE_PERIOD // 2, "noc_half": NOC_PERIOD // 2,
                              "release": release, "after": CYCLES_AFTER * CORE_PERIOD, "first": FIRST_CHECKED})

    # Compile and run
    binary = os.path.join(arguments.work, "xprop.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "xprop_bench", bench, cells] + macros + [arguments.netlist]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        if compiled.returncode:
            print(compiled.stdout[-3000:] + compiled.stderr[-3000:])
            return fail("Icarus could not compile %s" % arguments.netlist)
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT)
    except OSError as error:
        return fail("Icarus cannot run: %s" % error)
    except subprocess.TimeoutExpired as error:
        return fail("%s did not finish within %d s" % (error.cmd[0], TIMEOUT))
    with open(os.path.join(arguments.work, "xprop.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or not re.search(r"^RESULT finished", result.stdout, re.M):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return fail("the simulation did not finish")

    # Unknown samples by output
    # Cycles count from the release and are negative in reset.
    unknown = {}
    for name, time, value in re.findall(r"^UNKNOWN (\w+) (\d+) (\S+)$", result.stdout, re.M):
        unknown.setdefault(name, []).append((math.ceil((int(time) - release) / CORE_PERIOD), value))
    print("%-14s %8s %12s %12s" % ("output", "unknown", "first cycle", "last cycle"))
    for name in CONTROLS:
        samples = unknown.get(name, [])
        if samples:
            print("%-14s %8d %12d %12d   %s" % (name, len(samples), samples[0][0], samples[-1][0], samples[0][1]))
        else:
            print("%-14s %8d %12s %12s" % (name, 0, "-", "-"))
    if unknown:
        cycle, name = min((samples[0][0], name) for name, samples in unknown.items())
        when = "core cycle %d %s the release" % (abs(cycle), "before" if cycle < 0 else "after")
        return fail("%s unknown after reset, %s first at %s" % (", ".join(name for name in CONTROLS if name in unknown),
                                                                 name, when))
    print("PASS check_xprop: %s known from core cycle %d of reset to %d cycles after the release"
          % (", ".join(CONTROLS), FIRST_CHECKED, CYCLES_AFTER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
