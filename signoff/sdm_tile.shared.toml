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
