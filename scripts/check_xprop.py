#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_xprop.py  Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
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

# Both resets are held for 64 NoC cycles, twice the specification's minimum,
# with the stream idle and the NoC ready. The outputs are sampled at every
# falling core edge from the 32nd cycle of reset until 400 cycles after it.
BENCH = """`timescale 1ps/1ps
module xprop_bench;
%(declarations)s
  int errors = 0;
  int cycle = 0;

  bgc dut (.*);

  always #%(core_half)d clk_core = ~clk_core;
  always #%(noc_half)d clk_noc = ~clk_noc;

  initial begin
%(zeros)s
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    #(64 * %(noc_period)d);
    rst_noc_n = 1'b1;
    rst_core_n = 1'b1;
    #(400 * %(core_period)d);
    if (errors == 0) $display("RESULT clean");
    $finish;
  end

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle >= 32) begin
%(checks)s
    end
  end
endmodule
"""


def declarations():
    lines = []
    for name, width in INPUTS + OUTPUTS:
        kind = "logic" if width == 1 else "logic [%d:0]" % (width - 1)
        lines.append("  %s %s;" % (kind, name))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    parser.add_argument("--design", required=True, help="design.json with top, files and inc")
    parser.add_argument("--models", default="sim/*.sv", help="glob of the macro and clock-gate models")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    if design.get("top") != "bgc":
        sys.exit("FAIL check_xprop: the top is %s, not bgc" % design.get("top"))
    files = list(design["files"]) + sorted(glob.glob(arguments.models))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("FAIL check_xprop: missing %s" % ", ".join(missing))

    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "xprop_bench.sv")
    zeros = "\n".join("    %s = '0;" % name for name, _ in INPUTS)
    checks = "\n".join(
        "      if ($isunknown(%s)) begin errors = errors + 1; "
        "if (errors <= 20) $display(\"X on %s = %%b at core cycle %%0d\", %s, cycle); end" % (name, name, name)
        for name in CONTROLS)
    with open(bench, "w") as handle:
        handle.write(BENCH % {"declarations": declarations(), "zeros": zeros, "checks": checks,
                              "core_half": 909 // 2, "noc_half": 1250 // 2, "core_period": 909, "noc_period": 1250})

    binary = os.path.join(arguments.work, "xprop.vvp")
    includes = ["-I%s" % path for path in design.get("inc", [])]
    command = ["iverilog", "-g2012", "-o", binary, "-s", "xprop_bench"] + includes + files + [bench]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if compiled.returncode:
            print(compiled.stdout + compiled.stderr)
            print("FAIL check_xprop: Icarus could not compile the RTL")
            return 1
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("FAIL check_xprop: %s" % error)
        return 1
    print(result.stdout[-4000:])
    if result.returncode or "RESULT clean" not in result.stdout:
        print("FAIL check_xprop: a control output is unknown after reset")
        return 1
    print("PASS check_xprop: %s known from the 32nd reset cycle to 400 cycles after reset" % ", ".join(CONTROLS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
