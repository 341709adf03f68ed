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

# Flat timing and port skew of the closed netlists. The late clock is the
# one that check-flat-timing-fault plants.
[[fault]]
name = "flat_timing_late_clock"
build = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef late-clock-spef && mv build/flat_timing/fault/late_clock.spef build/taree_sdm/6_final_rcx.spef"
command = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef check-flat-timing"
says = "FAIL hold func_FF"
needs = ["build/taree_sdm/6_final.v", "build/taree_sdm/6_final_rcx.spef", "build/sdm_tile/6_final.v", "build/sdm_tile/6_final_rcx.spef"]

[[fault]]
name = "port_skew_late_clock"
build = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef late-clock-spef && mv build/flat_timing/fault/late_clock.spef build/taree_sdm/6_final_rcx.spef"
command = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef check-port-skew"
says = "FAIL port skew func_SS clk"
needs = ["build/taree_sdm/6_final.v", "build/taree_sdm/6_final_rcx.spef", "build/sdm_tile/6_final.v", "build/sdm_tile/6_final_rcx.spef"]

[[fault]]
name = "flat_budget_alpha"
build = "sed -i 's/-max 550 $alpha_out/-max 350 $alpha_out/' constraints/sdm_tile.func.sdc && grep -q -- '-max 350 $alpha_out' constraints/sdm_tile.func.sdc"
command = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef check-flat-timing"
says = "FAIL tile port budget output alpha_out"
needs = ["build/taree_sdm/6_final.v", "build/taree_sdm/6_final_rcx.spef", "build/sdm_tile/6_final.v", "build/sdm_tile/6_final_rcx.spef"]

# current density: the busiest M9 strap of the worst pad narrowed to a
# quarter of its width in the 6_final DEF
[[fault]]
name = "current_density_strap_narrowed"
build = "make -o build/taree_sdm/6_final.def -o build/taree_sdm/power_sources.txt CHECK_DENSITY_STAGE=6_final check-current-density > /dev/null; mkdir -p build/checks_scratch && python3 checks/fault_strap.py build/taree_sdm/6_final.def build/checks_scratch/current_density_6_final.rpt build/checks_scratch/narrowed.def build/checks_scratch/narrowed.expect && mv build/checks_scratch/narrowed.def build/taree_sdm/6_final.def"
command = "make -o build/taree_sdm/6_final.def -o build/taree_sdm/power_sources.txt CHECK_DENSITY_STAGE=6_final check-current-density"
says = "FAIL current density"
needs = ["build/taree_sdm/6_final.def", "build/taree_sdm/power_sources.txt", "build/sdm_tile/sdm_tile.lef"]
