# Final stage: the database and DEF for sign-off, then reports on extracted wires

source flow/common/setup.tcl
read_db $build_dir/5_5_fill.odb
layout_hook loaded
set ::clock_tree_built 1
timing_scenes
wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction drops the router's patches, so both are written first.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

source flow/common/routed_reports.tcl
routed_reports 6_final 0
write_verilog $build_dir/6_final.v

set stage 6_final
source flow/common/checks.tcl
