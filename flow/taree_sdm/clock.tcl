# taree_sdm clock trees, sourced by the clock-tree stage on the placed top

set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of their registers. They come off before the tree is built and go
# back on their write register's branch about 60 ps early, which covers the
# SRAM's 50 ps input hold at FF: on the tree's own nets, or, with
# sram_clock_buffers set, through a clock buffer of their own.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# The tiles' clock pins carry the latency of their views, so the tree
# balances the top's registers against the tiles' own.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers -max_skew 30

# Each SRAM goes back on the net of its own write register's branch whose
# lead over that register is nearest 60 ps: the leaf net or up to three
# buffers above it.
proc write_register {sram} {
    global block
    set prefix [file rootname [$sram getName]]
    foreach inst [$block getInsts] {
        if {[string match "$prefix.write_*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "clock: no write register for [$sram getName]"
}
proc sram_lead {sram} {
    set register [[write_register $sram] getName]
    expr {[get_property [get_pins "$register/CLK"] arrival_max_rise] \
        - [get_property [get_pins "[$sram getName]/clk"] arrival_max_rise]}
}
dict for {sram net} $sram_clocks {
    [$sram findITerm clk] connect [[[write_register $sram] findITerm CLK] getNet]
}
follow_tree
estimate_parasitics -placement
if {!$sram_clock_buffers} {
    dict for {sram net} $sram_clocks {
        set pin [$sram findITerm clk]
        set tap [$pin getNet]
        set best [list [expr {abs([sram_lead $sram] - 60)}] $tap]
        for {set level 0} {$level < 3} {incr level} {
            set tap [tree_parent $tap]
            if {$tap eq ""} break
            $pin disconnect
            $pin connect $tap
            estimate_parasitics -placement
            if {abs([sram_lead $sram] - 60) < [lindex $best 0]} {
                set best [list [expr {abs([sram_lead $sram] - 60)}] $tap]
            }
        }
        $pin disconnect
        $pin connect [lindex $best 1]
        estimate_parasitics -placement
        puts [format "clock: %s on %s, %.1f ps ahead of its write register" \
            [$sram getName] [[$pin getNet] getName] [sram_lead $sram]]
    }
} else {
    # The lead over one register said little: the registers behind an SRAM's
    # 138 inputs hang on several leaves whose arrivals spread by 30 to 80 ps, so the
    # SRAM's inputs still missed hold at FF and took about 1,600 hold cells
    # (run R22). Instead each SRAM gets a clock buffer of its own beside its
    # clock pin, fed from the lowest of the leaf net and the four above it
    # where its inputs keep the hold margin at FF without hold cells, as long
    # as they keep the setup margin at SS and the pin's slew stays under 45 ps;
    # where none does, from the one with the most hold slack. The buffer keeps
    # the SRAM's pin and its wire off the upper nets, whose load would move the
    # registers below them.
    proc sram_slack {sram kind scene} {
        set pins [get_pins -of_objects [get_cells [$sram getName]] -filter "direction==input"]
        set worst 1e9
        foreach path [find_timing_paths -to $pins -path_delay $kind -scenes $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        return $worst
    }
    set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
    set added 0
    dict for {sram net} $sram_clocks {
        set pin [$sram findITerm clk]
        set tap [$pin getNet]
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$added]
        set own [odb::dbNet_create $block sram_clock_net_$added]
        incr added
        $own setSigType CLOCK
        lassign [$pin getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $own
        $pin disconnect
        $pin connect $own
        set best {}
        for {set level 0} {$level <= 4} {incr level} {
            if {$level} {
                set tap [tree_parent $tap]
                if {$tap eq ""} break
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap
            estimate_parasitics -placement
            set hold [sram_slack $sram min func_FF]
            set setup [sram_slack $sram max func_SS]
            set slew [get_property [get_pins "[$sram getName]/clk"] slew_max]
            puts [format "clock: %s from %s: hold %.1f ps at FF, setup %.1f ps at SS, slew %.1f ps" \
                [$sram getName] [$tap getName] $hold $setup $slew]
            if {$setup < $setup_margin || $slew >= 45} continue
            if {![llength $best] || $hold > [lindex $best 0]} {
                set best [list $hold $tap]
            }
            if {$hold >= $hold_margin} break
        }
        if {![llength $best]} {
            error "clock: no tap for [$sram getName] keeps its setup margin and slew"
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $best 1]
        estimate_parasitics -placement
        puts [format "clock: %s from %s through %s, hold %.1f ps at FF, %.1f ps ahead of its write register" \
            [$sram getName] [[lindex $best 1] getName] [$buffer getName] [sram_slack $sram min func_FF] \
            [sram_lead $sram]]
    }
}

# cfg_clk trunk
# cfg_clk's own tree is small and stands beside clk's root, while the clk
# branch to the crossing registers winds through the spine to meet the tiles'
# latency. A chain of cells at the cfg_clk root matched that branch at one
# corner only, because cells and long wires scale differently across corners.
# Instead, cfg_clk's root takes a copy of the clk trunk that all the crossing
# registers share: the same buffer cells at the same places, so that its wires
# run the same way and both clocks track at SS and FF. cfg_clk's own tree
# stands in for the few levels below the trunk.
proc clock_driver {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock: [$net getName] has no driver"
}
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [clock_driver $net]] ne ""} {
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "clock: [$driver getName] on the path to [$inst getName] is no buffer"
        }
        set path [linsert $path 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $path]
}

proc slave_registers {} {
    global block slave_pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $slave_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}
# clock arrival at a register, midway between early and late
proc clock_arrival_in {inst clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins "[$inst getName]/CLK"] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock: no rising $clock arrival at [$inst getName] in $scene"
    }
    expr {($early + $late) / 2.0}
}
proc crossing_gaps {} {
    global crossing
    set gaps {}
    foreach scene {func_SS func_FF} {
        set means {}
        foreach clock {clk cfg_clk} {
            set arrivals [lmap inst [dict keys [dict get $crossing $clock]] { clock_arrival_in $inst $clock $scene }]
            lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
        lappend gaps [expr {[lindex $means 0] - [lindex $means 1]}]
    }
    return $gaps
}

set crossing {clk {} cfg_clk {}}
foreach inst [slave_registers] {
    lassign [clock_path $inst] port path
    dict set crossing $port $inst $path
}
if {![dict size [dict get $crossing clk]] || ![dict size [dict get $crossing cfg_clk]]} {
    error "clock: no crossing registers on clk and cfg_clk among $slave_pattern"
}
lassign [crossing_gaps] slow fast
puts [format "clock: cfg_clk's own tree is %.1f ps ahead of clk at SS, %.1f ps at FF" $slow $fast]

# The copy follows the clk path whose arrival is nearest the crossing
# registers' mean, down to the level above its last two buffers, whose
# place cfg_clk's own root and leaf buffers take.
set clk_mean 0.0
dict for {inst path} [dict get $crossing clk] {
    set clk_mean [expr {$clk_mean + [clock_arrival_in $inst clk func_SS]}]
}
set clk_mean [expr {$clk_mean / [dict size [dict get $crossing clk]]}]
set best {}
dict for {inst path} [dict get $crossing clk] {
    set gap [expr {abs([clock_arrival_in $inst clk func_SS] - $clk_mean)}]
    if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $inst $path]
    }
}
set trunk [lrange [lindex $best 2] 0 end-2]
puts "clock: cfg_clk copies [llength $trunk] buffers of the clk path to [[lindex $best 1] getName]"

# Copies go in from the far end, each between the port and the one before.
set cfg_root [[$block findBTerm cfg_clk] getNet]
set copies {}
foreach buffer [lreverse $trunk] {
    set name cfg_clk_trunk_[llength $copies]
    insert_buffer -net [$cfg_root getName] -buffer_cell [[$buffer getMaster] getName] \
        -buffer_name $name -net_name $name
    set copy [[lindex [$cfg_root getITerms] 0] getInst]
    if {[llength [$cfg_root getITerms]] != 1 || [[$copy getMaster] getName] ne [[$buffer getMaster] getName]} {
        error "clock: the copy of [$buffer getName] is not the only load of cfg_clk"
    }
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    [[$copy findITerm Y] getNet] setSigType CLOCK
    lappend copies $copy
    puts [format "clock: %s copies %s (%s)" [$copy getName] [$buffer getName] [[$buffer getMaster] getName]]
}
estimate_parasitics -placement
lassign [crossing_gaps] slow fast
puts [format "clock: with %d copies cfg_clk is %.1f ps ahead of clk at SS, %.1f ps at FF" \
    [llength $copies] $slow $fast]

# Where cfg_clk's leaves still come out early, the copy goes one level
# further down the clk path, between the last copy and cfg_clk's own root,
# as long as that brings both corners nearer. The copies drive one buffer
# each, where the clk branch's buffers drive several, so the path can run
# out first: further stages then repeat its leaf buffer. Routed, cfg_clk came
# out 10 to 20 ps later than these placement estimates at SS, so the copies
# stop while it is still ahead.
set path [lindex $best 2]
set further [lrange $path [llength $trunk] end]
lappend further {*}[lrepeat 4 [lindex $path end]]
foreach buffer $further {
    set before [expr {max(abs($slow), abs($fast))}]
    set feed [[[lindex $copies 0] findITerm Y] getNet]
    set name cfg_clk_trunk_[llength $copies]
    insert_buffer -net [$feed getName] -buffer_cell [[$buffer getMaster] getName] \
        -buffer_name $name -net_name $name
    set copy {}
    foreach iterm [[[[lindex $copies 0] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match $name* [[$iterm getInst] getName]]} {
            set copy [$iterm getInst]
        }
    }
    if {$copy eq ""} {
        error "clock: no copy of [$buffer getName] after [[lindex $copies 0] getName]"
    }
    set input [[$copy findITerm A] getNet]
    set output [[$copy findITerm Y] getNet]
    if {[clock_driver $input] ne [lindex $copies 0] || [[$copy getMaster] getName] ne [[$buffer getMaster] getName]} {
        error "clock: the copy of [$buffer getName] does not follow [[lindex $copies 0] getName]"
    }
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    $input setSigType CLOCK
    $output setSigType CLOCK
    estimate_parasitics -placement
    lassign [crossing_gaps] slow fast
    puts [format "clock: with a copy of %s cfg_clk is %.1f ps ahead of clk at SS, %.1f ps at FF" \
        [$buffer getName] $slow $fast]
    if {max(abs($slow), abs($fast)) >= $before || $slow < 0} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        lassign [crossing_gaps] slow fast
        puts [format "clock: copy taken out, cfg_clk %.1f ps ahead at SS, %.1f ps at FF" $slow $fast]
        break
    }
    set copies [linsert $copies 0 $copy]
}
detailed_placement
estimate_parasitics -placement
