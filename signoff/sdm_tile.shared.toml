# Modes, scan ports, port budgets and allowances of the tile, read by both of
# its configurations

[[mode]]
name = "func"
sdc = ["constraints/sdm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile.shift.sdc"]

# scan chains are stitched in layout; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Tile port budgets are not locked. Each functional port's outside share is
# the top's side of the flat path at SS with margin, as the SDC states.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_ready"
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "alpha_*"
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The segment record's bits 126:121 are zero on input and ignored, and the
# header marker (bit 127) reaches the tile as rec_header, so these pins have no load.
[[allow]]
what = "unread_input"
names = ["rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "bits 126:121 of every record are zero and ignored, and the marker is carried by rec_header"

# Faults of the project's own checks. Each is written over a built file, or
# patched into the RTL, in the sign-off command's copy of the project, and the
# check's usual target must then fail on it. Where a target's prerequisites
# reach back into the layout stages, make is told to take the built files as
# they are (-o), because the copy lacks the large files of the earlier stages
# and would otherwise rerun them.

# floorplan of the placed tile
[[fault]]
name = "floorplan_pin_east"
build = "mkdir -p build/checks_scratch && python3 checks/fault_pin.py build/sdm_tile/4_place.def rec_valid build/checks_scratch/planted.def && mv build/checks_scratch/planted.def build/sdm_tile/4_place.def"
command = "make check-floorplan-tile"
says = "FAIL pins_west"
needs = ["build/sdm_tile/4_place.def"]

[[fault]]
name = "floorplan_die_wide"
build = "rm -f build/checks_scratch/sdm_tile_die_wide.def && make build/checks_scratch/sdm_tile_die_wide.def && mv build/checks_scratch/sdm_tile_die_wide.def build/sdm_tile/4_place.def"
command = "make check-floorplan-tile"
says = "FAIL die_aspect"
needs = ["build/sdm_tile/4_place.def"]

# scan shift of the routed tile
[[fault]]
name = "scan_chain_cut"
build = "mkdir -p build/scan && python3 checks/scan_chain_files.py build/sdm_tile/scan_chains.json --netlist build/sdm_tile/6_final.v --fault cut --out build/scan/planted && mv build/scan/planted/netlist.v build/sdm_tile/6_final.v"
command = "make check-scan-tile"
says = "chain 0: scan_out follows scan_in at no length"
needs = ["build/sdm_tile/6_final.v"]

[[fault]]
name = "scan_flops_swapped"
build = "mkdir -p build/scan && python3 checks/scan_chain_files.py build/sdm_tile/scan_chains.json --netlist build/sdm_tile/6_final.v --fault swap --out build/scan/planted && mv build/scan/planted/netlist.v build/sdm_tile/6_final.v"
command = "make check-scan-tile"
says = "flops hold the wrong bit"
needs = ["build/sdm_tile/6_final.v"]

# equivalence of the routed tile with its RTL
[[fault]]
name = "equivalence_tile"
patch = "tests/faults/tile_active_or.patch"
command = "make -o build/sdm_tile/6_final.odb EQUIV_STAGE=6_final equiv-tile"
says = "the netlist is NOT equivalent to the RTL"
needs = ["build/sdm_tile/6_final.odb", "build/sdm_tile/1_stages/*"]
