# Clock-tree stage: trees, port budgets from them, setup and hold repair

source flow/common/setup.tcl
read_db $build_dir/4_place.odb
layout_hook loaded
timing_scenes
wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trees
source flow/$block_name/clock.tcl
follow_tree
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/5_1_clock_skew.rpt
report_clock_latency -digits 1 >> $build_dir/5_1_clock_skew.rpt

# repair in both modes at SS and FF
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

set stage 5_1_clock
report_checks -path_delay max -scenes func_SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/5_1_clock_setup.rpt
foreach scene {func_SS func_FF shift_FF} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $build_dir/5_1_clock_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_1_clock_drv.rpt

source flow/common/checks.tcl

write_db $build_dir/5_1_clock.odb
