#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clocks.py  Clock skew and insertion delay per clock and corner
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

# OpenSTA's own reports on the routed design, at the slow and the fast corner.
# Without a SPEF the wires are estimated from placement.
MEASURE = r"""
source flow/common.tcl
set_thread_count 1
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set design {%(design)s}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef {%(tech_lef)s}
  foreach lef [concat $stdcell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $design
}
set_parasitics
set ::clock_tree_built 1
read_sdc {%(sdc)s}
# A clock gate is a node of the tree, not a sink. The path from its enable
# register to its clock pin is the clock-gating check of static timing, which
# the skew report would pair like two registers, so each gate's enable and
# test pins are cut in this session (nothing is written back). With its test
# pin held at 1, as in shift mode, OpenSTA would pass no edge through the kit's
# gate, and its registers would drop out of the measurement.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach name {ENA SE} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  incr gates
}
puts "GATES $gates"
# Skew and insertion delay are figures of the tree. The OCV derates are a
# timing margin on top, so they are taken out, and each latency is the
# nominal one that lies midway between the early and the late arrival, as
# sign-off's port-skew check reads it.
unset_timing_derate
set spef {%(spef)s}
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  foreach report {{report_clock_skew -setup} {report_clock_skew -hold} {report_clock_latency}} {
    puts "BEGIN $corner [lindex $report end]"
    {*}$report -scenes $corner
    puts "END"
  }
}
"""


def limits(items):
    return dict((clock, float(value)) for clock, value in (item.split("=") for item in items or []))


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay per clock")
    parser.add_argument("--design", required=True, help="routed .odb, or a placed .def read with the kit's LEFs")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tech-lef", default="build/kit/asap7_tech_7m.lef")
    parser.add_argument("--max-skew", action="append", metavar="CLOCK=PS")
    parser.add_argument("--max-latency", action="append", metavar="CLOCK=PS")
    arguments = parser.parse_args()
    for path in (arguments.design, arguments.sdc, arguments.spef):
        if path and not os.path.isfile(path):
            sys.exit("FAIL check_clocks: no %s" % path)
    skew_limits, latency_limits = limits(arguments.max_skew), limits(arguments.max_latency)

    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "measure.tcl")
        with open(script, "w") as handle:
            handle.write(MEASURE % {"design": arguments.design, "sdc": arguments.sdc, "spef": arguments.spef,
                                    "tech_lef": arguments.tech_lef})
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                                    capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit("FAIL check_clocks: openroad did not run: %s" % error)
    reports = re.findall(r"^BEGIN (\S+) (\S+)$(.*?)^END$", result.stdout, re.M | re.S)
    if result.returncode or len(reports) != 6:
        sys.exit("FAIL check_clocks: openroad stopped (exit %d):\n%s" % (result.returncode, (result.stdout + result.stderr)[-3000:]))

    # Each report holds one section a clock.
    figures = {}
    for corner, kind, text in reports:
        for clock, section in re.findall(r"^Clock (\S+)$(.*?)(?=^Clock |\Z)", text, re.M | re.S):
            entry = figures.setdefault((clock, corner), {})
            if kind in ("-setup", "-hold"):
                # The report adds the clock uncertainty, which is a timing
                # margin and no part of the tree, so it is taken out again.
                skew = re.search(r"^\s*(-?[\d.]+) (?:setup|hold) skew$", section, re.M)
                uncertainty = re.search(r"^\s*(-?[\d.]+) clock uncertainty$", section, re.M)
                pair = re.findall(r"^\s*-?[\d.]+ (?:source|target) latency (\S+)", section, re.M)
                if skew:
                    entry[kind] = abs(float(skew.group(1)) - (float(uncertainty.group(1)) if uncertainty else 0.0))
                    entry[kind + " pair"] = " to ".join(pair)
            else:
                rise = re.search(r"rise -> rise.*?^-+$\s*^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", section, re.M | re.S)
                if rise:
                    entry["latency"] = (float(rise.group(1)), float(rise.group(2)))

    failed = []
    seen = set()
    print("%-10s %-6s %10s %10s %12s %12s" % ("clock", "corner", "setup skew", "hold skew", "latency min", "latency max"))
    for (clock, corner), entry in sorted(figures.items()):
        if not all(kind in entry for kind in ("-setup", "-hold", "latency")):
            failed.append("%s at %s has no tree to measure" % (clock, corner))
            continue
        low, high = entry["latency"]
        skew = max(entry["-setup"], entry["-hold"])
        print("%-10s %-6s %10.1f %10.1f %12.1f %12.1f" % (clock, corner, entry["-setup"], entry["-hold"], low, high))
        print("    worst setup pair %s" % entry.get("-setup pair", "-"))
        print("    worst hold pair  %s" % entry.get("-hold pair", "-"))
        seen.add(clock)
        if clock in skew_limits and skew > skew_limits[clock]:
            failed.append("%s skew %.1f ps at %s, over %.1f" % (clock, skew, corner, skew_limits[clock]))
        if clock in latency_limits and high > latency_limits[clock]:
            failed.append("%s insertion delay %.1f ps at %s, over %.1f" % (clock, high, corner, latency_limits[clock]))
    for clock in sorted(set(skew_limits) | set(latency_limits)):
        if clock not in seen:
            failed.append("%s was not measured" % clock)
    if failed:
        print("FAIL check_clocks: %s" % "; ".join(failed))
        return 1
    print("PASS check_clocks: skew and insertion delay within their limits at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
