# Fill stage: filler cells in every gap of the rows

source flow/common/setup.tcl
read_db $build_dir/5_4_eco.odb
layout_hook loaded

set db [ord::get_db]
set block [ord::get_db_block]

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them. Each gap takes the Vt of its neighbours.
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build_dir/5_5_fill_placement.rpt

write_db $build_dir/5_5_fill.odb
