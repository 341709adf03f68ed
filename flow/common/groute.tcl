# Global-route stage: routes, repair on routed estimates, a last route

source flow/common/setup.tcl
read_db $build_dir/5_1_clock.odb
layout_hook loaded
set ::clock_tree_built 1
timing_scenes
wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/5_2_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scenes func_SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/5_2_groute_first_setup.rpt

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_2_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

set stage 5_2_groute
report_checks -path_delay max -scenes func_SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/5_2_groute_setup.rpt
foreach scene {func_SS func_FF shift_FF} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $build_dir/5_2_groute_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_2_groute_drv.rpt

source flow/common/checks.tcl

write_db $build_dir/5_2_groute.odb

# Detailed routing takes most of the run, so it starts only from timing that
# the routed repair can still close.
set worst [worst_slack -max -scene func_SS]
if {$worst < -$route_gate} {
    error [format "setup at global route is %.1f ps, beyond the %.1f ps that detailed routing may start from" $worst $route_gate]
}
if {[worst_slack -min -scene func_FF] < 0 || [worst_slack -min -scene func_SS] < 0} {
    error "hold fails at global route"
}
