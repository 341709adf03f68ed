# Floorplan stage

source flow/common/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }
read_verilog $build_dir/1_synth.v
link_design $top_module
layout_hook loaded
read_constraints $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area in um2, taps aside, with every DFFHQN counted at the size of the SDFH
# that replaces it in the scan stage.
proc scan_cell_area {} {
    global db block dbu
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_R$} [$master getName] -> size]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_R]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / $dbu / $dbu}]
}

source flow/$block_name/floorplan.tcl

# taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply grid, defined by the block's floorplan
global_connect
pdngen
set grid_check [expr {$supply_pins ? {} : {-dont_require_terminals}}]
check_power_grid -net VDD -floorplanning {*}$grid_check
check_power_grid -net VSS -floorplanning {*}$grid_check

# utilization as planned: cells at scan size and taps over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_area}]
set tap_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set content_area [expr {[scan_cell_area] + $tap_area + $outline_area}]
set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "die        %.3f x %.3f um" \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $report [format "core       %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells      %.1f um2 at scan size, taps %.1f um2, macros %.1f um2" \
    [scan_cell_area] $tap_area $outline_area]
puts $report [format "utilization %.1f%% of %.1f um2" [expr {100 * $content_area / $core_area}] $core_area]
close $report

write_db $build_dir/2_floorplan.odb
