# Parasitics of a routed block from its DEF, extracted as sign-off extracts them

set block_name $::env(BLOCK)
set build_dir build/$block_name
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$block_name/setup.tcl
set stage $::env(EXTRACT_STAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/$stage.def

# via resistance per cut (ohm)
# The technology LEF gives the cuts none and the rules have no via entries,
# so the platform's values are set on the layers: V1 to V8 as in its setRC.tcl,
# and V9 as V8.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_rcx.spef
