#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_util.py  Utilization of the core from the database
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Cells, taps and macros over the core area, as sign-off counts it: fill and
# decap cells are left out.
MEASURE = r"""
set design {%(design)s}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef {%(lefs)s} {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
puts "RESULT core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]"
puts "RESULT cells $cells"
puts "RESULT macros $macros"
puts "RESULT count $count"
"""


def kit_lefs(tech_lef):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % tag for tag in ("L", "R", "SL")]
    names += ["fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef"]
    return [tech_lef] + [os.path.join(platform, name) for name in names]


def run_openroad(script):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "measure.tcl")
        with open(path, "w") as handle:
            handle.write(script)
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", path],
                                    capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit("FAIL check_util: openroad did not run: %s" % error)
    found = dict(re.findall(r"^RESULT (\S+) (\S+)$", result.stdout, re.M))
    if result.returncode or not found:
        sys.exit("FAIL check_util: openroad stopped (exit %d):\n%s" % (result.returncode, (result.stdout + result.stderr)[-3000:]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core")
    parser.add_argument("--design", required=True, help="routed .odb, or a .def read with the kit's LEFs")
    parser.add_argument("--tech-lef", default="build/kit/asap7_tech_7m.lef")
    parser.add_argument("--max-pct", type=float, required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.design):
        sys.exit("FAIL check_util: no %s" % arguments.design)

    found = run_openroad(MEASURE % {"design": arguments.design, "lefs": " ".join(kit_lefs(arguments.tech_lef))})
    core, cells, macros = (float(found[key]) for key in ("core", "cells", "macros"))
    if core <= 0:
        sys.exit("FAIL check_util: the design has no core area")
    utilization = 100.0 * (cells + macros) / core
    print("%-24s %12.1f" % ("core area (um2)", core))
    print("%-24s %12.1f" % ("cell area (um2)", cells))
    print("%-24s %12s" % ("cells", found["count"]))
    print("%-24s %12.1f" % ("macro area (um2)", macros))
    print("%-24s %12.1f" % ("utilization (%)", utilization))
    if utilization > arguments.max_pct:
        print("FAIL check_util: utilization %.1f%% is over %.1f%%" % (utilization, arguments.max_pct))
        return 1
    print("PASS check_util: utilization %.1f%% is at most %.1f%%" % (utilization, arguments.max_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
