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

# Vt mix and leakage after recovery
[[fault]]
name = "vt_all_slvt"
build = "rm -f build/vt_recovery/scratch/sdm_tile_all_slvt.def && make -o build/sdm_tile/7_vt.def build/vt_recovery/scratch/sdm_tile_all_slvt.def && mv build/vt_recovery/scratch/sdm_tile_all_slvt.def build/sdm_tile/7_vt.def"
command = "make RECOVERED_STAGE=7_vt check-rvt-tile"
says = "FAIL rvt_share"
needs = ["build/sdm_tile/7_vt.def"]

# The report is run as its rule runs it, since the rule's prerequisites lead
# back to the layout stages.
[[fault]]
name = "leakage_stages_swapped"
build = "cd build/vt_recovery && mv 6_final/sdm_tile.tsv swapped.tsv && mv 7_vt/sdm_tile.tsv 6_final/sdm_tile.tsv && mv swapped.tsv 7_vt/sdm_tile.tsv"
command = "python3 eco/leakage_report.py --tile build/vt_recovery/6_final/sdm_tile.tsv build/vt_recovery/7_vt/sdm_tile.tsv --top build/vt_recovery/6_final/taree_sdm.tsv build/vt_recovery/7_vt/taree_sdm.tsv --out build/vt_recovery/leakage"
says = "FAIL leakage sdm_tile"
