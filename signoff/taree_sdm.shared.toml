# Modes, scan ports and allowances of the top, read by both of its
# configurations

[[mode]]
name = "func"
sdc = ["constraints/taree_sdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taree_sdm.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the chains feed each tile's scan_in from top flops, and the tile's own proof shows that it reads scan_in only while scan_en is high"

# Bits 15:12 of every alpha lane are zero by the interface.
[[allow]]
what = "constant_output"
names = ["m_axis_alpha_tdata[12]", "m_axis_alpha_tdata[13]", "m_axis_alpha_tdata[14]", "m_axis_alpha_tdata[15]", "m_axis_alpha_tdata[28]", "m_axis_alpha_tdata[29]", "m_axis_alpha_tdata[30]", "m_axis_alpha_tdata[31]", "m_axis_alpha_tdata[44]", "m_axis_alpha_tdata[45]", "m_axis_alpha_tdata[46]", "m_axis_alpha_tdata[47]", "m_axis_alpha_tdata[60]", "m_axis_alpha_tdata[61]", "m_axis_alpha_tdata[62]", "m_axis_alpha_tdata[63]", "m_axis_alpha_tdata[76]", "m_axis_alpha_tdata[77]", "m_axis_alpha_tdata[78]", "m_axis_alpha_tdata[79]", "m_axis_alpha_tdata[92]", "m_axis_alpha_tdata[93]", "m_axis_alpha_tdata[94]", "m_axis_alpha_tdata[95]", "m_axis_alpha_tdata[108]", "m_axis_alpha_tdata[109]", "m_axis_alpha_tdata[110]", "m_axis_alpha_tdata[111]", "m_axis_alpha_tdata[124]", "m_axis_alpha_tdata[125]", "m_axis_alpha_tdata[126]", "m_axis_alpha_tdata[127]"]
reason = "bits 15:12 of each 16-bit alpha lane are zero by the interface"

# Address bits 1:0 select no byte, and no register has data above bit 10.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "AXI4-Lite address bits 1:0 are ignored, and no register holds data in bits 31:11 or strobes above byte 1"

# Faults of the project's own checks, planted in the sign-off command's copy
# of the project as in the tile's shared file

# floorplan of the placed top
[[fault]]
name = "floorplan_sram_mirrored"
build = "rm -f build/checks_scratch/taree_sdm_sram_mirrored.def && make build/checks_scratch/taree_sdm_sram_mirrored.def && mv build/checks_scratch/taree_sdm_sram_mirrored.def build/taree_sdm/4_place.def"
command = "make check-floorplan-top"
says = "FAIL sram_0"
needs = ["build/taree_sdm/4_place.def"]

[[fault]]
name = "floorplan_scan_inverters"
build = "rm -f build/checks_scratch/taree_sdm_scan_broken.def && make build/checks_scratch/taree_sdm_scan_broken.def && mv build/checks_scratch/taree_sdm_scan_broken.def build/taree_sdm/4_place.def"
command = "make check-floorplan-top"
says = "FAIL scan_chain_"
needs = ["build/taree_sdm/4_place.def"]

# four-state reset of the RTL
[[fault]]
name = "four_state_bvalid"
build = "sed -i -e '0,/s_axil_bvalid <= 1.b0;/{//d}' rtl/sdm_axil_slave.sv"
command = "make check-four-state-rtl"
says = "FAIL s_axil_bvalid unknown"


# The bump model is generated from the layout's M9 straps.
[[rebuilt]]
committed = "signoff/taree_sdm.power.toml"
built = "build/taree_sdm/power.toml"
