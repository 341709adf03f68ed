# Stage checks, sourced with $stage set; any failure stops the stage

set failures {}

# constraints
# check_setup prints nothing on a clean design; any line is a gap.
check_setup -verbose > $build_dir/${stage}_check_setup.rpt
set file [open $build_dir/${stage}_check_setup.rpt]
set gaps [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*$}]
close $file
if {[llength $gaps]} {
    lappend failures "constraints: [lindex $gaps 0] (see ${stage}_check_setup.rpt)"
}

# placement
if {[catch {check_placement -verbose -report_file_name $build_dir/${stage}_placement.rpt} message]} {
    lappend failures "placement: $message"
}

# supplies: every supply pin on its net, and each net in one piece
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    lappend failures "supply: [llength $open_pins] supply pins off their net, first [lindex $open_pins 0]"
}
set grid_check [expr {$supply_pins ? {} : {-dont_require_terminals}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

# macros: placed and fixed, on the manufacturing grid, inside the core, clear
# of each other and of hard placement blockages
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
        lappend failures "macro $name: origin ($ox, $oy) off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend failures "macro $name: overlaps $other_name"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}

# threshold mix: SLVT at most 35% of the logic cells
set logic 0
set slvt 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr logic
    set cell [$master getName]
    if {[string match *_SL $cell]} { incr slvt }
    if {[string match SDFH* $cell] || [string match DFF* $cell]} { incr flops }
    if {[string match ICG* $cell]} { incr gates }
}
set slvt_share [expr {$logic ? 100.0 * $slvt / $logic : 0}]
if {$slvt_share > 35.0} {
    lappend failures [format "threshold: SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
}

# figures; hard blockages (the top's keep-out) are not core
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set core_um2 [expr {$core_um2 - double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}
set placed_um2 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set placed_um2 [expr {$placed_um2 + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $build_dir/${stage}_checks.rpt w]
puts $report [format "cells          %d (flops %d, clock gates %d, SLVT %.1f%%)" $logic $flops $gates $slvt_share]
puts $report [format "utilization    %.1f%% of %.1f um2 core" [expr {100 * $placed_um2 / $core_um2}] $core_um2]
if {[info exists ::scenes_loaded]} {
    foreach scene $scenes {
        puts $report [format "%-14s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
} else {
    puts $report [format "setup wns      %.1f ps" [worst_slack -max]]
    puts $report [format "setup tns      %.1f ps" [total_negative_slack -max]]
    puts $report [format "hold wns       %.1f ps" [worst_slack -min]]
}
foreach failure $failures { puts $report "FAIL $failure" }
if {![llength $failures]} { puts $report "all checks passed" }
close $report

if {[llength $failures]} {
    write_db $build_dir/${stage}_failed.odb
    error "$stage checks failed:\n[join $failures \n]"
}
