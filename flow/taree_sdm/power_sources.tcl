# Bump model of the top's supply for the drop analysis: NET LAYER X Y lines
#
# The bumps are an area array over the whole die, a checkerboard of VDD and
# VSS pads at the bump pitch. Each pad is modelled as source points every
# micron along each M9 strap of its net that lies under it.

source flow/common/setup.tcl
read_db $build_dir/6_final.odb
layout_hook loaded

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# M9 strap centres and spans by net, in microns
set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box dx] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![dict exists $straps $name]} {
        error "power sources: $name has no strap on M9"
    }
}

# bump sites: columns and rows at the pitch, centred on the die, pads inside the core
proc sites {die_low die_high core_low} {
    global bump_pitch bump_pad
    set span [expr {$die_high - $die_low - 2 * ($core_low - $die_low) - $bump_pad}]
    set count [expr {int(floor($span / $bump_pitch)) + 1}]
    set first [expr {($die_low + $die_high) / 2.0 - ($count - 1) * $bump_pitch / 2.0}]
    set found {}
    for {set index 0} {$index < $count} {incr index} {
        lappend found [expr {$first + $index * $bump_pitch}]
    }
    return $found
}
set columns [sites [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}]]
set rows [sites [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}]]

set file [open $build_dir/power_sources.txt w]
set half [expr {$bump_pad / 2}]
set pads {VDD 0 VSS 0}
for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set y [lindex $rows $row]
        set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        # every strap of the pad's net that lies whole under it, over the pad's height
        set under 0
        foreach strap [dict get $straps $name] {
            lassign $strap sx width sy0 sy1
            if {abs($sx - $x) > $half - $width / 2} continue
            if {$sy0 > $y - $half || $sy1 < $y + $half} continue
            for {set step 0} {$step <= int($bump_pad)} {incr step} {
                puts $file [format "%s M9 %.3f %.3f" $name $sx [expr {$y - $half + $step}]]
            }
            incr under
        }
        if {$under < 3} {
            error [format "power sources: %d %s straps on M9 under the pad at (%.3f, %.3f), need 3" \
                $under $name $x $y]
        }
        dict incr pads $name
    }
}
close $file
puts [format "power sources: %d VDD and %d VSS pads at %.1f um, %d columns and %d rows" \
    [dict get $pads VDD] [dict get $pads VSS] $bump_pitch [llength $columns] [llength $rows]]
