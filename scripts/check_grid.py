#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_grid.py  Power-grid track shares of M6 and M7
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

# A track is taken where a supply wire, widened by its spacing to a
# minimum-width wire, covers the track's centre line. The share counts each
# taken track once, and also weighs it by the length covered (in the core).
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
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach layer_name {%(layers)s} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "RESULT $layer_name,missing 1"
    continue
  }
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
  set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
  set along_low [expr {$horizontal ? [$core xMin] : [$core yMin]}]
  set along_high [expr {$horizontal ? [$core xMax] : [$core yMax]}]
  set half_wire [expr {[$layer getWidth] / 2}]
  set inside {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend inside $track
    }
  }
  set taken {}
  set covered 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        set length [expr {$horizontal ? [$box getDX] : [$box getDY]}]
        set spacing [$layer getSpacing $width $length]
        set from [expr {($horizontal ? [$box yMin] : [$box xMin]) - $spacing - $half_wire}]
        set to [expr {($horizontal ? [$box yMax] : [$box xMax]) + $spacing + $half_wire}]
        set start [expr {max($along_low, $horizontal ? [$box xMin] : [$box yMin])}]
        set end [expr {min($along_high, $horizontal ? [$box xMax] : [$box yMax])}]
        foreach track $inside {
          if {$track > $from && $track < $to} {
            dict set taken $track 1
            if {$end > $start} {
              set covered [expr {$covered + $end - $start}]
            }
          }
        }
      }
    }
  }
  puts "RESULT $layer_name,taken [dict size $taken]"
  puts "RESULT $layer_name,tracks [llength $inside]"
  puts "RESULT $layer_name,weighted [expr {$covered / max(1.0, double([llength $inside]) * ($along_high - $along_low))}]"
}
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
            sys.exit("FAIL check_grid: openroad did not run: %s" % error)
    found = dict(re.findall(r"^RESULT (\S+) (\S+)$", result.stdout, re.M))
    if result.returncode or not found:
        sys.exit("FAIL check_grid: openroad stopped (exit %d):\n%s" % (result.returncode, (result.stdout + result.stderr)[-3000:]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Power-grid track shares")
    parser.add_argument("--design", required=True, help="routed .odb, or a .def read with the kit's LEFs")
    parser.add_argument("--tech-lef", default="build/kit/asap7_tech_7m.lef")
    parser.add_argument("--limit", action="append", required=True, metavar="LAYER=PERCENT")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.design):
        sys.exit("FAIL check_grid: no %s" % arguments.design)
    limits = dict((layer, float(value)) for layer, value in (item.split("=") for item in arguments.limit))

    found = run_openroad(MEASURE % {"design": arguments.design, "lefs": " ".join(kit_lefs(arguments.tech_lef)),
                                    "layers": " ".join(limits)})
    failed = []
    print("%-6s %8s %8s %8s %10s %8s" % ("layer", "taken", "tracks", "share", "by length", "limit"))
    for layer, limit in limits.items():
        if "%s,missing" % layer in found or not int(found.get("%s,tracks" % layer, 0)):
            sys.exit("FAIL check_grid: %s has no tracks in the core" % layer)
        taken, tracks = int(found["%s,taken" % layer]), int(found["%s,tracks" % layer])
        share = 100.0 * taken / tracks
        weighted = 100.0 * float(found["%s,weighted" % layer])
        print("%-6s %8d %8d %7.1f%% %9.1f%% %7.1f%%" % (layer, taken, tracks, share, weighted, limit))
        if share > limit:
            failed.append("%s %.1f%% over %.1f%%" % (layer, share, limit))
    if failed:
        print("FAIL check_grid: %s" % ", ".join(failed))
        return 1
    print("PASS check_grid: every layer within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
