# Vt recovery ECO: like-footprint swaps toward RVT on the closed database

source flow/common/setup.tcl

source flow/common/vt_views.tcl

read_db $build_dir/6_final.odb
layout_hook loaded
set ::clock_tree_built 1
timing_scenes
wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A like-footprint swap keeps every wire, so the closed layout's extraction
# holds throughout. It is sign-off's extraction of the closed DEF, because
# the router's own differs from it by up to 20 ps on a path.
read_spef $build_dir/6_final_rcx.spef

# Port delays count from the register nearest the mean clock arrival, which
# the SDC picks as it is read. The SDCs are read again on the extracted clock
# wires: picked before them, the top's register was 20 ps early, and its
# input paths read 20 ps better here than at sign-off.
follow_tree

# data pins of hardened tiles
set tile_inputs {}
set tile_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        if {[$iterm isInputSignal]} {
            lappend tile_inputs [sta::db_to_sta_pin $iterm]
        } elseif {[$iterm isOutputSignal]} {
            lappend tile_outputs [sta::db_to_sta_pin $iterm]
        }
    }
}

# timing floors
# Each scene keeps its margin, or its closed slack where that was less. Setup
# keeps 1 ps more, because this timer still differs from sign-off's by up to
# 0.6 ps: it takes one register for the port delays at both corners, where
# sign-off takes the nearest at each.
set recovery_setup_margin [expr {$setup_margin + 1}]
set floors {}
foreach scene $scenes {
    dict set floors $scene max [expr {min($recovery_setup_margin, [worst_slack -max -scene $scene])}]
    dict set floors $scene min [expr {min($hold_margin, [worst_slack -min -scene $scene])}]
}
set slew_limit [sta::max_slew_violation_count]
set capacitance_limit [sta::max_capacitance_violation_count]

proc timing_kept {} {
    global scenes floors slew_limit capacitance_limit
    foreach scene $scenes {
        foreach side {max min} {
            if {[worst_slack -$side -scene $scene] < [dict get $floors $scene $side]} {
                return 0
            }
        }
    }
    return [expr {[sta::max_slew_violation_count] <= $slew_limit
        && [sta::max_capacitance_violation_count] <= $capacitance_limit}]
}

# Twin of a master in another Vt: the same name with the other suffix, if
# the library has it for timing and repair may use it.
set twins {}
proc twin {master vt} {
    global db twins
    set key [list [$master getName] $vt]
    if {![dict exists $twins $key]} {
        set found NULL
        if {[regexp {^(.+_)(R|L|SL)$} [$master getName] -> stem]} {
            set other [$db findMaster $stem$vt]
            set cells [get_lib_cells -quiet $stem$vt]
            if {$other ne "NULL" && [llength $cells]
                && ![get_property [lindex $cells 0] dont_use]} {
                set found $other
            }
        }
        dict set twins $key $found
    }
    return [dict get $twins $key]
}

proc vt_of {inst} {
    regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt
    return $vt
}

proc setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# candidates: logic cells in LVT and SLVT
# Cells that drive a clock net stay, since the tree was balanced with them.
# Above tiles, the cells between a register and a tile pin stay too, because
# the tiles' port budgets give the top only its share of those paths.
set boundary {}
if {[llength $tile_inputs]} {
    foreach cell [concat [get_fanin -to $tile_inputs -only_cells -flat] \
            [get_fanout -from $tile_outputs -only_cells -flat]] {
        dict set boundary [get_full_name $cell] 1
    }
    puts [format "vt recovery: %d cells on paths at the tiles' pins stay" [dict size $boundary]]
}
set candidates {}
set cell_types {CORE CORE_TIEHIGH CORE_TIELOW}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $cell_types} continue
    if {![regexp {_(L|SL)$} [$master getName]]} continue
    if {[$inst isDoNotTouch]} continue
    if {[dict exists $boundary [$inst getName]]} continue
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_driver 1
        }
    }
    if {!$clock_driver} { lappend candidates $inst }
}

# Swaps a group and keeps it if timing holds. Otherwise each half is tried
# on its own, down to single cells, and the refused cells are returned.
proc settle {group vt} {
    set swapped {}
    foreach inst $group {
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster [twin [$inst getMaster] $vt]
    }
    if {[timing_kept]} {
        return {}
    }
    foreach entry $swapped {
        lassign $entry inst master
        $inst swapMaster $master
    }
    if {[llength $group] == 1} {
        return $group
    }
    set half [expr {[llength $group] / 2}]
    return [concat [settle [lrange $group 0 $half-1] $vt] [settle [lrange $group $half end] $vt]]
}

# One pass over the cells that have a twin in vt, most setup slack first.
# Groups grow while they pass whole and shrink where cells are refused.
proc recover {insts vt} {
    set ranked {}
    foreach inst $insts {
        if {[twin [$inst getMaster] $vt] ne "NULL"} {
            lappend ranked [list $inst [setup_slack $inst] [vt_of $inst]]
        }
    }
    # Between cells of the same path, which share a slack, SLVT goes first:
    # it leaks about ten times as much as LVT.
    set ranked [lsort -decreasing -index 2 $ranked]
    set ranked [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
    set size 64
    set refused {}
    set start 0
    while {$start < [llength $ranked]} {
        set group [lrange $ranked $start [expr {$start + $size - 1}]]
        incr start [llength $group]
        set left [settle $group $vt]
        lappend refused {*}$left
        set size [expr {[llength $left] ? max(1, $size / 4) : min(1024, $size * 2)}]
    }
    return $refused
}

# Passes toward RVT, and SLVT to LVT where RVT would not fit, until a pass
# swaps nothing.
set start_vt {}
foreach inst $candidates { dict set start_vt $inst [vt_of $inst] }
set left $candidates
set pass 0
while {[llength $left]} {
    set refused [recover $left R]
    set slvt {}
    foreach inst $refused {
        if {[vt_of $inst] eq "SL"} { lappend slvt $inst }
    }
    set refused_slvt [recover $slvt L]
    set swaps [expr {[llength $left] - [llength $refused] + [llength $slvt] - [llength $refused_slvt]}]
    puts "vt recovery: pass [incr pass] swapped $swaps of [llength $left] cells"
    set left $refused
    if {!$swaps} break
}

# swap counts and timing after
set moves {}
dict for {inst vt} $start_vt {
    set now [vt_of $inst]
    if {$now ne $vt} { dict incr moves "$vt to $now" }
}
set report [open $build_dir/7_vt.rpt w]
puts $report "Vt recovery of $block_name, generated by flow/common/vt_recovery.tcl"
puts $report "candidates     [llength $candidates] logic cells in LVT or SLVT"
foreach move {{SL to R} {SL to L} {L to R}} {
    puts $report [format "%-14s %d" $move [expr {[dict exists $moves $move] ? [dict get $moves $move] : 0}]]
}
puts $report "left           [llength $left] in LVT or SLVT"
foreach scene $scenes {
    puts $report [format "%-14s setup wns %.1f ps (floor %.1f), hold wns %.1f ps (floor %.1f)" $scene \
        [worst_slack -max -scene $scene] [dict get $floors $scene max] \
        [worst_slack -min -scene $scene] [dict get $floors $scene min]]
}
close $report

# Extraction drops the router's patches, so both are written first.
write_db $build_dir/7_vt.odb
write_def $build_dir/7_vt.def

source flow/common/routed_reports.tcl
routed_reports 7_vt 0
write_verilog $build_dir/7_vt.v

set stage 7_vt
source flow/common/checks.tcl
