# taree_sdm clock trees, sourced by the clock-tree stage on the placed top

set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of their registers. They come off before the tree is built and go
# back on their write register's branch about 60 ps early, which covers the
# SRAM's 50 ps input hold at FF.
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

# cfg_clk insertion
# Its tree is far smaller than clk's and comes out early. Buffers at its root
# bring its mean arrival to within 20 ps of clk's at SS and FF, so that the
# crossings keep their hold and setup.
proc cfg_gaps {} {
    lmap scene {func_SS func_FF} {
        expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival cfg_clk $scene]}
    }
}
set cfg_root [[$block findBTerm cfg_clk] getNet]
for {set step 0} {$step < 30} {incr step} {
    lassign [cfg_gaps] slow fast
    puts [format "clock: cfg_clk %.1f ps ahead of clk at SS, %.1f ps at FF" $slow $fast]
    if {max($slow, $fast) < 20} break
    set cell [expr {$slow > 60 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -net [$cfg_root getName] -buffer_cell $cell \
        -buffer_name cfg_clk_delay_$step -net_name cfg_clk_delay_$step
    estimate_parasitics -placement
}
