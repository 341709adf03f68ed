# taree_sdm clock trees, sourced by the clock-tree stage on the placed top

set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of their registers. They come off before the tree is built and go
# back one buffer above the leaf net of their own write register, about
# 60 ps early, which covers the SRAM's 50 ps input hold at FF.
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

dict for {sram net} $sram_clocks {
    set prefix [file rootname [$sram getName]]
    set leaf $net
    foreach inst [$block getInsts] {
        if {[string match "$prefix.write_*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            set leaf [[$inst findITerm CLK] getNet]
            break
        }
    }
    set tap $leaf
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set tap [[[$iterm getInst] findITerm A] getNet]
        }
    }
    [$sram findITerm clk] connect $tap
    puts "clock: [$sram getName] on [$tap getName], one level above [$leaf getName]"
}

# cfg_clk insertion
# Its tree is far smaller than clk's and comes out early; buffers at its root
# bring its mean arrival to within a buffer's delay of clk's, so that the
# crossings keep their hold and setup.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
set cfg_root [[$block findBTerm cfg_clk] getNet]
for {set step 0} {$step < 20} {incr step} {
    set gap [expr {[mean_clock_arrival clk] - [mean_clock_arrival cfg_clk]}]
    puts [format "clock: cfg_clk %.1f ps ahead of clk" $gap]
    if {$gap < 20} break
    insert_buffer -net [$cfg_root getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name cfg_clk_delay_$step -net_name cfg_clk_delay_$step
    estimate_parasitics -placement
}
