include = ["signoff/sdm_tile.limits.toml", "signoff/sdm_tile.shared.toml"]
design = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/1_synth.v"
def = "build/sdm_tile/6_final.def"
gds = "build/sdm_tile/6_final.gds"
