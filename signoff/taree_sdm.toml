include = ["signoff/taree_sdm.limits.toml", "signoff/taree_sdm.power.toml", "signoff/taree_sdm.shared.toml"]
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/taree_sdm/1_synth.v"
def = "build/taree_sdm/6_final.def"
gds = "build/taree_sdm/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/sdm_tile.lef"
gds = "build/sdm_tile/6_final.gds"
lib = { slow = "build/sdm_tile/sdm_tile_SS.lib", typical = "build/sdm_tile/sdm_tile_TT.lib", fast = "build/sdm_tile/sdm_tile_FF.lib" }
