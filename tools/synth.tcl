# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILE.. [-macro_lib LIB]..

set rtl_files {}
set macro_libs {}
set words [lassign $argv top out_dir sdc]
while {[llength $words]} {
    set words [lassign $words word]
    if {$word eq "-macro_lib"} {
        set words [lassign $words lib]
        lappend macro_libs $lib
    } else {
        lappend rtl_files $word
    }
}
file mkdir $out_dir

set_thread_count 4

# slow corner, flops RVT only
# Macro views are in ns and pF, so they come after the cells, whose first file
# sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
foreach lib $macro_libs { read_liberty $lib }

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x128.lef

# cell choice
# DFFHQx4 has no scan twin, and plain flops are swapped for SDFH in layout.
# The weakest cells stay out for routability, as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_R DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers stay as written
# Each segment unit keeps its own pixel counter, and the rtl check pairs
# registers by name, so equal and constant registers are kept too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells carry their module's path in their names, which the floorplan uses to
# find its stripes and columns, while logic is still optimised across borders.
set_keep_hierarchy -all -across

read_rtl -top $top -blackbox sdm_tile {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/1_stages

report_results > $out_dir/1_synth.rpt
report_estimate -path_count 4 > $out_dir/1_synth_estimate.rpt
report_cell_usage -flat > $out_dir/1_synth_cells.rpt
write_register_record -flat $out_dir/1_synth_registers.tsv
write_netlist -flat -paths $out_dir/1_synth.v
