# Layout picture of a routed block, drawn from its final DEF

set block_name $::env(BLOCK)
set build_dir build/$block_name
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$block_name/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/6_final.def

# The drawing takes one display option, so only the supply straps go.
set picture [file normalize $build_dir/layout.png]
file delete -force $picture
save_image -width 800 -display_option {Nets/Power false} $picture
if {![file exists $picture]} {
    error "no picture written to $picture"
}
