#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py  SLVT share of the cells in a netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-share", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit("FAIL check_slvt: cannot read %s (%s)" % (arguments.netlist, error))

    flavors = collections.Counter()
    for match in CELL.finditer(text):
        if not PHYSICAL.match(match.group(1)):
            flavors[match.group(2)] += 1
    total = sum(flavors.values())
    if not total:
        sys.exit("FAIL check_slvt: no ASAP7 standard cells in %s" % arguments.netlist)

    share = 100.0 * flavors["SL"] / total
    print("%-8s %8s %8s" % ("flavor", "cells", "share"))
    for flavor in ("L", "R", "SL", "SRAM"):
        if flavors[flavor]:
            print("%-8s %8d %7.1f%%" % (flavor, flavors[flavor], 100.0 * flavors[flavor] / total))
    print("%-8s %8d" % ("total", total))
    if share > arguments.max_share:
        print("FAIL check_slvt: SLVT share %.1f%% is over %.1f%%" % (share, arguments.max_share))
        return 1
    print("PASS check_slvt: SLVT share %.1f%% is at most %.1f%%" % (share, arguments.max_share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
