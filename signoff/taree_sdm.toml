include = ["signoff/taree_sdm.limits.toml", "signoff/taree_sdm.power.toml"]
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/taree_sdm/1_synth.v"
def = "build/taree_sdm/6_final.def"
gds = "build/taree_sdm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/taree_sdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taree_sdm.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/sdm_tile.lef"
gds = "build/sdm_tile/6_final.gds"
lib = { slow = "build/sdm_tile/sdm_tile_SS.lib", typical = "build/sdm_tile/sdm_tile_TT.lib", fast = "build/sdm_tile/sdm_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
