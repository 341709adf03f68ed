# Routed ECO stage: block fixes on the routed database, then repair on
# extracted wires where timing or limits still fail

source flow/common/setup.tcl
read_db $build_dir/5_3_route.odb
layout_hook loaded
set ::clock_tree_built 1
timing_scenes
wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer

# extracted wires of the route
read_spef $build_dir/5_3_route.spef

proc failing {} {
    global scenes routed_hold_margin
    set found {}
    foreach scene $scenes {
        if {[worst_slack -max -scene $scene] < 0} { lappend found "$scene setup" }
        if {[worst_slack -min -scene $scene] < $routed_hold_margin} { lappend found "$scene hold" }
    }
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
        lappend found "slew or capacitance"
    }
    return $found
}

# Each round edits on the extracted wires, legalizes only the new and
# resized cells, and routes again the nets whose pins changed.
set rounds 0
global_route -start_incremental
source flow/$block_name/eco_route.tcl
while {[llength [failing]] && $rounds < 2} {
    puts "eco: round [incr rounds] for [join [failing] {, }]"
    repair_design
    repair_timing -setup_margin [expr {$setup_margin / 2}] -hold_margin $routed_hold_margin \
        {*}$hold_repair_options
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_4_eco_drc.rpt -verbose 1

write_db $build_dir/5_4_eco.odb

source flow/common/routed_reports.tcl
routed_reports 5_4_eco
