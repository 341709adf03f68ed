# Detailed-route stage

source flow/common/setup.tcl
read_db $build_dir/5_2_groute.odb
layout_hook loaded
set ::clock_tree_built 1
timing_scenes
wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_3_route_drc.rpt -verbose 1

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/5_3_route.odb

source flow/common/routed_reports.tcl
routed_reports 5_3_route
