# Placement stage

source flow/common/setup.tcl
read_db $build_dir/3_scan.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
# The floorplan's regions close their rows to every other cell, so they only
# steer this first placement and are dissolved before buffers need room.
global_placement -timing_driven -density $place_density
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
write_db $build_dir/4_1_global.odb

# scan chains
source flow/common/scan_stitch.tcl

# port buffers and electrical repair
# scan_en is a constant in this mode, and repair_design leaves such a port as
# one net to every SE pin unless -case_ports asks for its tree.
buffer_ports
repair_design -case_ports
source flow/$block_name/eco.tcl

# legal placement
detailed_placement
improve_placement

# placed timing at SS, ideal clocks
estimate_parasitics -placement
set stage 4_place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_place_drv.rpt

source flow/common/checks.tcl

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
