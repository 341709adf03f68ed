# taree_sdm layout settings

set top_module taree_sdm
set func_sdc constraints/taree_sdm.func.sdc
set shift_sdc constraints/taree_sdm.shift.sdc
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef build/sdm_tile/sdm_tile.lef]
# The SRAM has a typical view only, which stands in at every corner.
set macro_libs {}
foreach view {SS TT FF} {
    dict set macro_libs $view [list $sram_lib build/sdm_tile/sdm_tile_$view.lib]
}

# floorplan
set core_utilization 0.53
set core_aspect 1.5
set core_margin 2.16
set tap_distance 25
# The grid is fed from bumps on M9, which sign-off models; it has no pins.
set supply_pins 0
set macro_halo 2.0
set tile_channel 12.0
set keepout_share 0.03
set hold_strip 10.0
set feeder_strip 16.0

# bumps
# The chip's area array on M9: a checkerboard of VDD and VSS pads, sized in the
# implementation plan's power section.
set bump_pitch 35.0
set bump_pad 16.0

# spine regions, found by instance name
set loader_pattern {^u_loader}
set slave_pattern {^u_(axil|slave|core_regs|regs)}
set collector_pattern {^u_collector}

# scan chains by clock port: one for each tile chain, one for cfg_clk
set scan_chains [dict create clk {} cfg_clk {16}]
for {set chain 0} {$chain < 16} {incr chain} {
    dict lappend scan_chains clk $chain
}

# placement
set place_density 0.62
# The reset pin comes down over the north tiles, so its input register goes to
# the north edge beside it and the tree takes the cycle to the spine.
set port_registers {rst_n u_reset.rst_n_input*}
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree and repair
set setup_margin 10
set hold_margin 10
# Release 1.1 (run R22) was built with these three at 1, 0 and 0: hold repaired
# from the clock-tree stage on, on placement estimates, with the router's own
# padding of ends that already meet the margin, and the SRAMs' clock pins on
# the tree's nets. Run R25 (record R24) tried the others, which take the top's
# hold cells from 3,544 to 1,081; they wait for the next release, since they
# change the layout that 1.1 was signed off and sampled on.
set hold_padding 1
set hold_from_routes 0
set sram_clock_buffers 0

# routing
set route_adjustment 0.25
set route_gate 20
# Sign-off measures port budgets from its own register nearest the mean
# arrival, and read hold on scan_in[1] 7 ps worse than the flow did. The
# routed ECO restores the full hold margin at the top.
set routed_hold_margin 10
