# Placement stage

source flow/common/setup.tcl
read_db $build_dir/3_scan.odb
layout_hook loaded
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

# A spot in the core's top row, in the gap between hardened blocks
# nearest the port's x.
proc north_spot {port} {
    global block dbu
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set top [expr {[$core yMax] - [$site getHeight]}]
    set gaps [list [list [$core xMin] [$core xMax]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $top} continue
        set cut {}
        foreach gap $gaps {
            lassign $gap xa xb
            if {[$box xMax] <= $xa || [$box xMin] >= $xb} {
                lappend cut $gap
                continue
            }
            if {[$box xMin] > $xa} { lappend cut [list $xa [$box xMin]] }
            if {[$box xMax] < $xb} { lappend cut [list [$box xMax] $xb] }
        }
        set gaps $cut
    }
    lassign [pin_xy $port] px py
    set best {}
    foreach gap $gaps {
        lassign $gap xa xb
        if {$xb - $xa < 2 * $dbu} continue
        set x [expr {max($xa + $dbu, min($xb - 2 * $dbu, $px))}]
        if {![llength $best] || abs($x - $px) < abs([lindex $best 0] - $px)} {
            set best [list $x $top]
        }
    }
    return $best
}

# Moves a register to the core's top edge near its port.
proc place_at_port {inst port} {
    set spot [north_spot $port]
    if {![llength $spot]} {
        error "no room on the north edge for [$inst getName]"
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
}

# input registers beside their ports
foreach {port pattern} $port_registers {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            place_at_port $inst [$block findBTerm $port]
            incr found
        }
    }
    if {!$found} {
        error "no register $pattern for port $port"
    }
}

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
