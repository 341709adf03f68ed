# Vt recovery ECO of the closed tile: like-footprint swaps toward RVT
include = ["signoff/sdm_tile.limits.toml", "signoff/sdm_tile.shared.toml"]
design = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/1_synth.v"
def = "build/sdm_tile/7_vt.def"
gds = "build/sdm_tile/7_vt.gds"

# A swap changes only masters, so every cell, place, wire and via of the
# closed tile stays.
[frozen]
start = "build/sdm_tile/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# Recovery takes at least 40% off the closed tile's leakage at TT, which
# sign-off's workload reads as 0.0185 mW (R10). The Vt shares have no figure
# here: check-vt-recovered holds the RVT floor and the SLVT cap.
[[goal]]
figure = "leakage_power_mw"
max = 0.0111
