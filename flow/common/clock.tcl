# Clock-tree stage: trees, port budgets from them, setup and hold repair

source flow/common/setup.tcl
read_db $build_dir/4_place.odb
layout_hook loaded
timing_scenes
wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net above a clock net: the input of the buffer that drives it.
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match BUF* $cell]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return ""
}

proc clock_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise
}

# trees
source flow/$block_name/clock.tcl
follow_tree
estimate_parasitics -placement

# port registers near the mean
# Sign-off holds the registers on port paths to 5% of the period (47 ps)
# from their mean clock arrival. The tree balances the top's registers against
# the tiles' own latency, which leaves a few of them late, among them the
# chain ends beside scan_out, which stand alone at the north side of the
# spine. A register more than 20 ps late gets a clock buffer of its own beside
# it, fed from one to three levels above its leaf, whichever comes nearest the
# mean with a sharp edge. Hung straight on an upper net, its clock slew was
# 96 ps at TT against the limit of 60. scan_en is a constant in the functional
# mode and is left out.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} { dict set port_registers [$inst getName] $clock_pin }
}
proc clock_slew {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max
}
if {[dict size $port_registers]} {
    set arrivals [lmap clock_pin [dict values $port_registers] { clock_arrival $clock_pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
    set added 0
    dict for {name clock_pin} $port_registers {
        set before [clock_arrival $clock_pin]
        if {$before - $mean <= 20} continue
        set leaf [$clock_pin getNet]
        set register [$clock_pin getInst]
        lassign [$register getLocation] x y
        set buffer [odb::dbInst_create $block $buffer_master clock_port_buffer_$added]
        set net [odb::dbNet_create $block clock_port_net_$added]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        set best [list [expr {abs($before - $mean)}] $leaf]
        set feed $leaf
        for {set level 1} {$level <= 3} {incr level} {
            set feed [tree_parent $feed]
            if {$feed eq ""} break
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set gap [expr {abs([clock_arrival $clock_pin] - $mean)}]
            if {$gap < [lindex $best 0] && [clock_slew $clock_pin] < 45} {
                set best [list $gap $feed]
            }
        }
        [$buffer findITerm A] disconnect
        if {[lindex $best 1] eq $leaf} {
            $clock_pin disconnect
            $clock_pin connect $leaf
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        } else {
            [$buffer findITerm A] connect [lindex $best 1]
            incr added
        }
        estimate_parasitics -placement
    }
    global_connect
    puts [format "clock: %d port registers, mean arrival %.1f ps, %d given a clock buffer of their own" \
        [dict size $port_registers] $mean $added]
}
report_clock_skew -digits 1 > $build_dir/5_1_clock_skew.rpt
report_clock_latency -digits 1 >> $build_dir/5_1_clock_skew.rpt

# repair in both modes at SS and FF
repair_design
if {[info exists hold_from_routes] && $hold_from_routes} {
    repair_timing -setup -setup_margin $setup_margin
} else {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
}
detailed_placement
estimate_parasitics -placement

set stage 5_1_clock
report_checks -path_delay max -scenes func_SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/5_1_clock_setup.rpt
foreach scene {func_SS func_FF shift_FF} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $build_dir/5_1_clock_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_1_clock_drv.rpt

source flow/common/checks.tcl

write_db $build_dir/5_1_clock.odb
