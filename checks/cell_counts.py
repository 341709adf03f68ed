#!/usr/bin/env python3
"""Placed cell counts of the tile, the top and all levels against the plan."""

import argparse
import sys
import tomllib

from placed_cells import report, result, sorted_cells

# planned counts; only the locked ceilings in the limits files fail a level
PLANNED = {"sdm_tile": 28000, "taree_sdm": 17000}

parser = argparse.ArgumentParser()
parser.add_argument("tile_def")
parser.add_argument("top_def")
args = parser.parse_args()

try:
    tile = sorted_cells(args.tile_def)
    top = sorted_cells(args.top_def)
    ceilings = {}
    for block in PLANNED:
        with open(f"signoff/{block}.limits.toml", "rb") as limits:
            ceilings[block] = tomllib.load(limits)["cells"]
except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
    result(False, "cell_counts", "not measured", str(error))
    sys.exit(1)

counts = {"sdm_tile": len(tile["cells"]), "taree_sdm": len(top["cells"])}
passed = True
for block, count in counts.items():
    figure = f"{count} ({count / PLANNED[block]:.2f} of {PLANNED[block]} planned)"
    passed &= result(count <= ceilings[block], f"cells_{block}", figure, f"<= {ceilings[block]}")

tiles = top["macros"].count("sdm_tile")
total = tiles * counts["sdm_tile"] + counts["taree_sdm"]
planned = tiles * PLANNED["sdm_tile"] + PLANNED["taree_sdm"]
report("INFO", "cells_all_levels", f"{total} ({total / planned:.2f} of {planned} planned)", f"{tiles} tiles and the top")
report("INFO", "physical_cells", f"tile {len(tile['physical'])}, top {len(top['physical'])}", "taps, fill and decap")
sys.exit(0 if passed else 1)
