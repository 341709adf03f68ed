# Views of a hardened block for the level above, one corner a session

# Each corner runs alone, since with several loaded every model takes the
# slow clock-to-output. The drivers stay out of the SDC, because the model
# would count the clock port's driver into every arc.
set ::env(SDC_NO_DRIVERS) 1
source flow/common/setup.tcl
set view_stage $::env(VIEW_STAGE)
read_db $build_dir/$view_stage.odb
layout_hook loaded

# Stages from the clock tree on (5_ and later) time propagated clocks.
set ::clock_tree_built [expr {[scan $view_stage %d] >= 5}]
read_constraints $func_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The recovered tile is modelled on the extraction that its swaps were timed
# on. The router's own read its worst path 19 ps slower, and the view's
# minimum period then broke the clock period at the top's sign-off.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${top_module}_$corner $build_dir/${top_module}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$top_module.lef
}
