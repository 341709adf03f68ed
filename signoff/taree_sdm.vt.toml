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

# Faults of the hand-off views' checks and of flat timing on the recovered
# netlists, planted in the sign-off command's copy of the project. Each
# command names with -o the views and databases whose rules lead back to the
# layout stages, so that make takes them as built.

# LEF against GDS: the pin of s_axis_seg_tvalid moved to M5, as
# check-views-lef-fault writes it
[[fault]]
name = "views_lef_pin_layer"
build = "make -o build/handoff/taree_sdm.lef -o build/handoff/taree_sdm.gds check-views-lef-fault && cp build/handoff_checks/taree_sdm_pin_moved.lef build/handoff/taree_sdm.lef"
command = "make -o build/handoff/taree_sdm.lef -o build/handoff/taree_sdm.gds -o build/handoff/sdm_tile.lef -o build/sdm_tile/7_vt.gds check-views-lef"
says = "FAIL pin s_axis_seg_tvalid: M5 rectangle"
needs = ["build/handoff/taree_sdm.gds", "build/sdm_tile/7_vt.gds"]

# Liberty against flat timing: 10 ps more setup on s_axis_seg_tvalid at SS.
# The views are read as built (HANDOFF_AS_BUILT=1), since the copy lacks the
# databases that make would walk back to from them.
[[fault]]
name = "views_liberty_setup"
build = "mkdir -p build/handoff_checks/liberty/fault && python3 checks/liberty_check.py plant build/handoff/taree_sdm_SS.lib s_axis_seg_tvalid setup_rising 10 build/handoff_checks/liberty/fault/taree_sdm_SS.lib && cp build/handoff_checks/liberty/fault/taree_sdm_SS.lib build/handoff/taree_sdm_SS.lib"
command = "make HANDOFF_AS_BUILT=1 check-views-liberty"
says = "FAIL s_axis_seg_tvalid setup clk:"
needs = ["build/handoff/taree_sdm.v", "build/handoff/sdm_tile.v", "build/handoff/taree_sdm_SS.spef", "build/handoff/taree_sdm_FF.spef", "build/handoff/sdm_tile_SS.spef", "build/handoff/sdm_tile_FF.spef"]
release = true

# scan definitions against the scan shift bench: two flops of the tile's
# chain 0 exchanged. The definitions are read together, so the top's flat
# file no longer agrees with the tile's, and the read fails before the bench.
[[fault]]
name = "views_scandef_swap"
build = "mkdir -p build/scan && python3 checks/scandef_chains.py swap build/handoff/sdm_tile.scandef 0 build/scan/planted.scandef && mv build/scan/planted.scandef build/handoff/sdm_tile.scandef"
command = "make -o build/handoff/sdm_tile.scandef -o build/handoff/taree_sdm.scandef -o build/handoff/taree_sdm_flat.scandef -o build/handoff/sdm_tile.v -o build/handoff/taree_sdm.v -o build/handoff/taree_sdm_flat.v check-views-scan"
says = "differs from build/handoff/taree_sdm.scandef with the tile's chains spelled out"
needs = ["build/handoff/sdm_tile.v", "build/handoff/taree_sdm.v", "build/handoff/taree_sdm_flat.v", "build/handoff/taree_sdm_flat.scandef"]

# SDC as handed over against the committed one: 10 ps more of the input
# budget of s_axis_seg_tvalid, as check-views-sdc-fault writes it
[[fault]]
name = "views_sdc_budget"
build = "awk '/^set_input_delay 330.000 .* -max .*\\[get_ports \\{s_axis_seg_tvalid\\}\\]$/ { sub(/330.000/, \"340.000\"); moved = 1 } { print } END { exit !moved }' build/handoff/taree_sdm.func.sdc > build/handoff/planted.sdc && mv build/handoff/planted.sdc build/handoff/taree_sdm.func.sdc"
command = "make -o build/handoff/taree_sdm.func.sdc -o build/handoff/taree_sdm.shift.sdc -o build/handoff/sdm_tile.func.sdc -o build/handoff/sdm_tile.shift.sdc -o build/taree_sdm/7_vt.odb -o build/sdm_tile/7_vt.odb -o build/sdm_tile/vt/sdm_tile_SS.lib -o build/sdm_tile/vt/sdm_tile_TT.lib -o build/sdm_tile/vt/sdm_tile_FF.lib check-views-sdc"
says = "FAIL s_axis_seg_tvalid setup func_SS:"
needs = ["build/taree_sdm/7_vt.odb", "build/sdm_tile/7_vt.odb"]
release = true

# flat timing and port skew of the recovered netlists, as check-flat-timing-vt
# runs them
[[fault]]
name = "flat_timing_vt_late_clock"
build = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef FLAT_TOP_SPEF=build/taree_sdm/6_final_rcx.spef late-clock-spef && mv build/flat_timing/fault/late_clock.spef build/taree_sdm/6_final_rcx.spef"
command = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef -o build/taree_sdm/7_vt.v -o build/sdm_tile/7_vt.v FLAT_SCRATCH=build/flat_timing_vt FLAT_TOP_NETLIST=build/taree_sdm/7_vt.v FLAT_TILE_NETLIST=build/sdm_tile/7_vt.v FLAT_TOP_SPEF=build/taree_sdm/6_final_rcx.spef FLAT_TILE_SPEF=build/sdm_tile/6_final_rcx.spef check-flat-timing"
says = "FAIL hold func_FF"
needs = ["build/taree_sdm/7_vt.v", "build/taree_sdm/6_final_rcx.spef", "build/sdm_tile/7_vt.v", "build/sdm_tile/6_final_rcx.spef"]

[[fault]]
name = "port_skew_vt_late_clock"
build = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef FLAT_TOP_SPEF=build/taree_sdm/6_final_rcx.spef late-clock-spef && mv build/flat_timing/fault/late_clock.spef build/taree_sdm/6_final_rcx.spef"
command = "make -o build/taree_sdm/6_final_rcx.spef -o build/sdm_tile/6_final_rcx.spef -o build/taree_sdm/7_vt.v -o build/sdm_tile/7_vt.v FLAT_SCRATCH=build/flat_timing_vt FLAT_TOP_NETLIST=build/taree_sdm/7_vt.v FLAT_TILE_NETLIST=build/sdm_tile/7_vt.v FLAT_TOP_SPEF=build/taree_sdm/6_final_rcx.spef FLAT_TILE_SPEF=build/sdm_tile/6_final_rcx.spef check-port-skew"
says = "FAIL port skew func_SS clk"
needs = ["build/taree_sdm/7_vt.v", "build/taree_sdm/6_final_rcx.spef", "build/sdm_tile/7_vt.v", "build/sdm_tile/6_final_rcx.spef"]

# current density: the busiest M9 strap of the worst pad narrowed to a
# quarter of its width in the 7_vt DEF
[[fault]]
name = "current_density_strap_narrowed"
build = "make -o build/taree_sdm/7_vt.def -o build/taree_sdm/power_sources.txt CHECK_DENSITY_STAGE=7_vt check-current-density > /dev/null; mkdir -p build/checks_scratch && python3 checks/fault_strap.py build/taree_sdm/7_vt.def build/checks_scratch/current_density_7_vt.rpt build/checks_scratch/narrowed.def build/checks_scratch/narrowed.expect && mv build/checks_scratch/narrowed.def build/taree_sdm/7_vt.def"
command = "make -o build/taree_sdm/7_vt.def -o build/taree_sdm/power_sources.txt CHECK_DENSITY_STAGE=7_vt check-current-density"
says = "FAIL current density"
needs = ["build/taree_sdm/7_vt.def", "build/taree_sdm/power_sources.txt", "build/sdm_tile/sdm_tile.lef"]
