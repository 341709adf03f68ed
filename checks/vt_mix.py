#!/usr/bin/env python3
"""Threshold mix of the standard cells of one level, from its DEF."""

import argparse
import re
import sys
from collections import Counter

from placed_cells import report, result, sorted_cells

SLVT_CEILING = 35.0
RVT_FLOOR = 30.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--rvt-floor", action="store_true", help="also hold RVT to its floor, due after the recovery ECO")
args = parser.parse_args()

try:
    cells = sorted_cells(args.def_file)["cells"]
    mix = Counter()
    for master in cells:
        vt = re.search(r"_(R|L|SL)$", master)
        if not vt:
            raise ValueError(f"{master} has no threshold suffix")
        mix[vt.group(1)] += 1
except (OSError, ValueError) as error:
    result(False, "vt_mix", "not measured", str(error))
    sys.exit(1)

if not cells:
    result(False, "vt_mix", "no standard cells", args.def_file)
    sys.exit(1)

share = {vt: 100.0 * mix[vt] / len(cells) for vt in ("R", "L", "SL")}
report("INFO", "vt_mix", f"RVT {share['R']:.1f}%, LVT {share['L']:.1f}%, SLVT {share['SL']:.1f}%", f"of {len(cells)} cells")
passed = result(share["SL"] <= SLVT_CEILING, "slvt_share", f"{share['SL']:.1f}%", f"<= {SLVT_CEILING:.0f}%")
if args.rvt_floor:
    passed &= result(share["R"] >= RVT_FLOOR, "rvt_share", f"{share['R']:.1f}%", f">= {RVT_FLOOR:.0f}% after recovery")
sys.exit(0 if passed else 1)
