# Small layout pictures for the documents, drawn from a block's final DEF.
# Run from the project root: BLOCK=sdm_tile WIDTH=360 openroad -exit doc/images/picture.tcl

set block_name $::env(BLOCK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$block_name/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }
read_def build/$block_name/6_final.def

set picture [file normalize doc/images/$block_name.png]
file delete -force $picture
save_image -width $::env(WIDTH) -display_option {Nets/Power false} $picture
if {![file exists $picture]} {
    error "no picture written to $picture"
}
