#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py  Shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import subprocess
import sys

CHAINS = 16
INPUTS = [
    ("clk_core", 1), ("clk_noc", 1), ("rst_core_n", 1), ("rst_noc_n", 1), ("scan_en", 1), ("test_mode", 1),
    ("scan_in", 16), ("s_axis_tdata", 32), ("s_axis_tvalid", 1), ("s_axis_tlast", 1), ("s_axis_tuser", 2),
    ("m_axi_awready", 1), ("m_axi_wready", 1), ("m_axi_bresp", 2), ("m_axi_bvalid", 1), ("m_axi_arready", 1),
    ("m_axi_rdata", 256), ("m_axi_rresp", 2), ("m_axi_rlast", 1), ("m_axi_rvalid", 1),
]
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

# Shift mode: test_mode and scan_en high, both resets inactive, and one 100 MHz
# tester clock on both clock ports. scan_in changes and scan_out is sampled
# at the falling edge, midway between shifts.
BENCH = """`timescale 1ns/1ps
module scan_bench;
%(declarations)s
  logic [15:0] pattern [%(cycles)d];

  bgc dut (
%(connections)s
  );

  initial begin
    $readmemb("%(pattern)s", pattern);
%(zeros)s
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    for (int cycle = 0; cycle < %(cycles)d; cycle++) begin
      #5 clk_core = 1'b1;
      clk_noc = 1'b1;
      #5 clk_core = 1'b0;
      clk_noc = 1'b0;
      $display("SAMPLE %%0d %%b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""


GATE_MODEL = """
module %s (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                index, clock, scan_in, scan_out, length = fields[1:6]
                if scan_in != "scan_in[%s]" % index or scan_out != "scan_out[%s]" % index:
                    sys.exit("FAIL check_scan: chain %s runs from %s to %s" % (index, scan_in, scan_out))
                current = chains[int(index)] = {"clock": clock, "length": int(length), "flops": []}
            elif current is not None:
                current["flops"].append(fields[0])
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit("FAIL check_scan: chain %d lists %d flip-flops for length %d" % (index, len(chain["flops"]), chain["length"]))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit("FAIL check_scan: the list holds chains %s, not 0 to %d" % (sorted(chains), CHAINS - 1))
    return chains


def port_connections(netlist):
    """Connections by name for the netlist's ports, which may be bit-blasted
    (an escaped name such as scan_in[0]) or whole vectors."""
    header = re.search(r"^module bgc\b.*?;(.*?)^endmodule", netlist, re.M | re.S)
    if not header:
        sys.exit("FAIL check_scan: the netlist has no module bgc")
    known = dict(INPUTS + [("scan_out", 16)])
    connections = []
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", header.group(1), re.M):
        base = re.sub(r"\[\d+\]$", "", name.lstrip("\\"))
        if base not in known and not direction == "output":
            sys.exit("FAIL check_scan: the bench does not drive input %s" % name)
        if base not in known:
            connections.append("    .%s ()" % (name + " " if name.startswith("\\") else name))
        elif name.startswith("\\"):
            connections.append("    .%s (%s)" % (name + " ", name.lstrip("\\")))
        else:
            connections.append("    .%s(%s)" % (name, name))
    return ",\n".join(connections)


def cell_models(work, libraries):
    """Verilog models of the kit's cells from their Liberty. Flip-flops get a
    clock-to-output delay of 1 ps, so that zero-delay clock buffers cannot race
    the data they capture."""
    models = os.path.join(work, "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", script + "write_verilog -noattr %s" % models],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode:
        sys.exit("FAIL check_scan: Yosys could not read the Liberty:\n%s" % result.stderr[-2000:])
    with open(models) as handle:
        text = handle.read()
    text = re.sub(r"(always @\((?:pos|neg)edge \w+\)\s*\n\s*\S+ <=)", r"\1 #0.001", text)
    with open(models, "w") as handle:
        handle.write(text)
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", default="sim/*.sv", help="glob of the macro and clock-gate models")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            sys.exit("FAIL check_scan: no %s" % path)
    chains = read_chains(arguments.chains)
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    scan_flops = len(re.findall(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s", netlist, re.M))
    listed = sum(chain["length"] for chain in chains.values())
    if scan_flops != listed:
        print("FAIL check_scan: the netlist has %d scan flip-flops and the chains hold %d" % (scan_flops, listed))
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    library_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(library_dir, "asap7sc7p5t_%s_%s_SS_nldm_%s.lib%s" % (family, vt, DATES[family], "" if family == "SEQ" else ".gz"))
                 for vt in ("LVT", "RVT", "SLVT") for family in FAMILIES]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        sys.exit("FAIL check_scan: missing %s" % ", ".join(missing))
    models = cell_models(arguments.work, libraries)

    # A random pattern, long enough to flush the longest chain twice
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + 16
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_file = os.path.join(arguments.work, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    bench = os.path.join(arguments.work, "scan_bench.sv")
    declarations = "\n".join("  logic %s%s;" % ("" if width == 1 else "[%d:0] " % (width - 1), name)
                             for name, width in INPUTS + [("scan_out", 16)])
    zeros = "\n".join("    %s = '0;" % name for name, _ in INPUTS)
    with open(bench, "w") as handle:
        handle.write(BENCH % {"declarations": declarations, "zeros": zeros, "cycles": cycles,
                              "connections": port_connections(netlist),
                              "pattern": os.path.abspath(pattern_file)})

    # The clock tree sizes the gates, so every kit clock gate in the netlist
    # gets the behaviour of the gate model, under its own name.
    gate_models = os.path.join(arguments.work, "gates.v")
    modelled = set(os.path.splitext(os.path.basename(path))[0] for path in glob.glob(arguments.models))
    with open(gate_models, "w") as handle:
        for name in sorted(set(re.findall(r"^\s*(ICG\w+)\s", netlist, re.M)) - modelled):
            handle.write(GATE_MODEL % name)

    binary = os.path.join(arguments.work, "scan.vvp")
    sources = [bench, models, gate_models] + sorted(glob.glob(arguments.models)) + [arguments.netlist]
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_bench"] + sources,
                                  capture_output=True, text=True, timeout=3600)
        if compiled.returncode:
            print(compiled.stdout[-3000:] + compiled.stderr[-3000:])
            print("FAIL check_scan: Icarus could not compile the netlist")
            return 1
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("FAIL check_scan: %s" % error)
        return 1
    samples = {int(cycle): bits for cycle, bits in re.findall(r"^SAMPLE (\d+) ([01xz]{16})$", result.stdout, re.M)}
    if len(samples) != cycles:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL check_scan: the simulation gave %d of %d samples" % (len(samples), cycles))
        return 1

    # The sample after shift k shows the bit applied L shifts earlier,
    # inverted once for each QN in the chain.
    failed = []
    print("%-6s %-9s %7s %9s %9s" % ("chain", "clock", "length", "compared", "mismatch"))
    for index in range(CHAINS):
        length = chains[index]["length"]
        compared = mismatched = 0
        first = None
        for cycle in range(length, cycles):
            expected = str(pattern[index][cycle - length] ^ (length % 2))
            seen = samples[cycle][CHAINS - 1 - index]
            compared += 1
            if seen != expected:
                mismatched += 1
                first = first if first is not None else cycle
        print("%-6d %-9s %7d %9d %9d" % (index, chains[index]["clock"], length, compared, mismatched))
        if mismatched:
            failed.append("chain %d (first mismatch at shift %d)" % (index, first))
    if failed:
        print("FAIL check_scan: %s" % ", ".join(failed))
        return 1
    print("PASS check_scan: %d chains, %d flip-flops, every bit seen at scan_out" % (CHAINS, listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
