# GDS of a routed block: its DEF over the layouts of the cells and macros
# usage: BLOCK=NAME python gds.py BLOCK.def OUT.gds

import os
import re
import sys

import klayout.db as kdb

def_path, gds_path = sys.argv[1:3]
block = os.environ["BLOCK"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

cell_lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
cell_gds = []
for vt in ("R", "L", "SL"):
    cell_lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    cell_gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The SRAM model has no layout and stays an empty cell, as in the platform.
macro_lefs = {
    "sdm_tile": [],
    "taree_sdm": [os.path.join(platform, "lef", "fakeram_256x128.lef"), "build/sdm_tile/sdm_tile.lef"],
}[block]
macro_gds = {
    "sdm_tile": [],
    "taree_sdm": ["build/sdm_tile/6_final.gds"],
}[block]
may_be_empty = re.compile(r"^fakeram_")

# The technology's layer map and reader settings, with every LEF given by its
# full path: the technology file names them relative to the DEF, and a DEF read
# from another folder would lose its vias with only a warning.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in cell_lefs + macro_lefs]
lefdef.read_lef_with_def = False

# Cells come from the kit's GDS, never from LEF geometry.
sources = []
for path in cell_gds:
    source = kdb.Layout()
    source.read(path)
    sources.append(source)
lefdef.macro_layouts = sources
lefdef.macro_resolution_mode = 2

layout = kdb.Layout()
layout.read(def_path, options)
top = layout.cell(block)
if top is None:
    sys.exit(f"gds: {def_path} has no cell {block}")

# A hardened block's GDS fills its empty cell. It brings the kit's cells
# again, and those are skipped, so that every instance keeps the library's
# own cell name.
block_options = kdb.LoadLayoutOptions()
block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
for path in macro_gds:
    layout.read(path, block_options)

# Every cell below the top needs shapes of its own or in its children.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not may_be_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[0]}")

# Library cells that the block does not use stay out of the file.
for other in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(other, -1)

layout.write(gds_path)
print(f"gds: {gds_path} with {len(list(top.each_child_cell()))} cells under {block}")
