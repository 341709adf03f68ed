# Vt recovery ECO of the closed top, on the recovered tile
include = ["signoff/taree_sdm.limits.toml", "signoff/taree_sdm.power.toml", "signoff/taree_sdm.shared.toml"]
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/taree_sdm/1_synth.v"
def = "build/taree_sdm/7_vt.def"
gds = "build/taree_sdm/7_vt.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/vt/sdm_tile.lef"
gds = "build/sdm_tile/7_vt.gds"
lib = { slow = "build/sdm_tile/vt/sdm_tile_SS.lib", typical = "build/sdm_tile/vt/sdm_tile_TT.lib", fast = "build/sdm_tile/vt/sdm_tile_FF.lib" }

# A swap changes only masters, so every cell, place, wire and via of the
# closed top stays.
[frozen]
start = "build/taree_sdm/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# Leakage at TT of the top's own cells: the SRAMs' typical-only view states
# 0.1289 mW each, and the tiles' views state none. Recovery takes at least a
# third off the closed top's own leakage, which the layout's own report puts
# at 6.7 uW before recovery; sign-off's workload read 9.3 uW on the R09 top.
[[goal]]
figure = "own_leakage_mw"
value = "leakage_power_mw - 8 * 0.1289"
max = 0.0058
