# Timing model of a block at one corner, for the hand-off

# One corner a session, and no drivers in the SDC, as for the tile's views:
# with several corners loaded the fast model takes the slow clock-to-output,
# and a driver on the clock port would go into every arc.
set ::env(SDC_NO_DRIVERS) 1
source flow/common/handoff_setup.tcl

# sign-off's extraction, as in the hand-off's SPEF
read_spef $build_dir/${view_stage}_rcx.spef

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top_module}_$corner $handoff_dir/${top_module}_$corner.lib
