# sdm_tile layout settings

set top_module sdm_tile
set func_sdc constraints/sdm_tile.func.sdc
set shift_sdc constraints/sdm_tile.shift.sdc
set macro_lefs {}
set macro_libs {}

# floorplan
set core_utilization 0.58
set core_aspect 1.25
set core_margin 1.08
set tap_distance 25
# supply pins on M6 feed the grid
set supply_pins 1
set macro_halo 0

# data-flow regions, found by instance name
set unit_pattern {^(?:g_unit\\?\[|u_unit_?)(\d+)}
set west_pattern {^u_sequencer}
set east_pattern {^u_(min_tree|sqrt|alpha)}

# scan chains by clock port; chain c runs from scan_in[c] to scan_out[c]
set scan_chains {clk {0 1}}

# placement
set place_density 0.66
set port_registers {}
set signal_layers M2-M6
set clock_layers M4-M6

# clock tree and repair
# Flat timing read hold inside a block 4 to 6 ps worse than the block alone,
# so the tile keeps 10 ps of hold in hand.
set setup_margin 10
set hold_margin 10

# routing
set route_adjustment 0.25
set route_gate 20
# Sign-off read the routed tile's hold within 1 ps of the flow, so the ECO
# only mends misses.
set routed_hold_margin 0
