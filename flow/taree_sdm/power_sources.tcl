# Bump model of the top's supply for the drop analysis: NET LAYER X Y lines
#
# A VDD and a VSS bump stand over each segment buffer pair, one above the
# other across the spine's middle. Each is a 16 um pad, modelled as source
# points every micron along the M9 strap of its net that lies under it.

source flow/common/setup.tcl
read_db $build_dir/6_final.odb
layout_hook loaded

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad 16.0
set bump_offset 12.0

# M9 strap centres by net, in microns
set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![dict exists $straps $name]} {
        error "power sources: $name has no strap on M9"
    }
}

# buffer pairs: the SRAMs by their index, t and t+4 side by side
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {(\d+)} [$inst getName] -> index
    dict set srams $index [$inst getBBox]
}
set columns [expr {[dict size $srams] / 2}]

set file [open $build_dir/power_sources.txt w]
for {set column 0} {$column < $columns} {incr column} {
    set west [dict get $srams $column]
    set east [dict get $srams [expr {$column + $columns}]]
    set cx [expr {([$west xMin] + [$east xMax]) / 2.0 / $dbu}]
    set cy [expr {([$west yMin] + [$west yMax]) / 2.0 / $dbu}]
    foreach name {VDD VSS} y [list [expr {$cy + $bump_offset}] [expr {$cy - $bump_offset}]] {
        # the pad goes over the nearest strap of its net
        set best {}
        foreach strap [dict get $straps $name] {
            lassign $strap x y0 y1
            if {$y0 > $y - $pad / 2 || $y1 < $y + $pad / 2} continue
            if {![llength $best] || abs($x - $cx) < abs([lindex $best 0] - $cx)} {
                set best $strap
            }
        }
        if {![llength $best]} {
            error "power sources: no $name strap on M9 under the bump of pair $column"
        }
        set x [lindex $best 0]
        for {set step 0} {$step <= int($pad)} {incr step} {
            puts $file [format "%s M9 %.3f %.3f" $name $x [expr {$y - $pad / 2 + $step}]]
        }
    }
}
close $file
