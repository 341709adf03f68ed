# Port timing in the functional mode at one corner: of a block's Liberty
# model, or flat, of the top with its tiles and then of the tile alone

# Each line of the table is a port, a check, the clock at the far register and
# a time in ps from the clock edge at the clock port:
#   setup, hold   the latest and earliest input arrival that the register takes
#   late, early   the latest and earliest output arrival
#   through       the delay of a path from an input to an output
# Both sessions read the same SDC, so the clock edges, uncertainty and derates
# are the same, and a budget's reference pin drops out of every figure.

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set ::env(SDC_NO_DRIVERS) 1

# the worst path of each port, check and far clock
proc measure {scene table} {
    set where [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set worst {}
    foreach delay {max min} {
        foreach port [all_inputs -no_clocks] {
            keep_worst worst $delay [find_timing_paths -from $port -path_delay $delay {*}$where -group_path_count 1]
        }
        # every register that drives an output, since its least slack need
        # not be its extreme time
        foreach port [all_outputs] {
            keep_worst worst $delay [find_timing_paths -to $port -path_delay $delay {*}$where \
                -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint]
        }
    }
    set file [open $table w]
    dict for {key entry} $worst {
        puts $file [join [concat $key [format %.3f [lindex $entry 1]]] "\t"]
    }
    close $file
    puts "port timing: [dict size $worst] rows in $table"
}

proc keep_worst {table_name delay ends} {
    upvar $table_name worst
    foreach end $ends {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        set arrival [get_property $end arrival]
        if {[get_property $start is_port]} {
            set points [get_property $end points]
            if {![llength $points]} {
                error "a path from [get_full_name $start] to [get_full_name $stop] has no points"
            }
            set start_arrival [get_property [lindex $points 0] arrival]
        }
        if {[get_property $start is_port] && [get_property $stop is_port]} {
            set port [get_full_name $start]
            set check through
            set value [expr {$arrival - $start_arrival}]
        } elseif {[get_property $start is_port]} {
            set port [get_full_name $start]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set value [expr {[get_property $end required] - ($arrival - $start_arrival)}]
        } else {
            set port [get_full_name $stop]
            set check [expr {$delay eq "max" ? "late" : "early"}]
            set value $arrival
        }
        # An output's time is the extreme one among its paths, not that of
        # the least slack: the reference pin's clock shares more of its path
        # with some registers than others, and a model carries no such credit.
        # Paths through the block keep the least slack.
        set key [list $port $check [get_full_name [get_property $end endpoint_clock]]]
        switch $check {
            setup - early { set rank [expr {-$value}] }
            hold - late { set rank $value }
            default { set rank [expr {-[get_property $end slack]}] }
        }
        if {![dict exists $worst $key] || $rank > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $rank $value]
        }
    }
}

if {[info exists ::env(MODEL_LIB)]} {
    # One instance of the model. The SDC is in ps and fF, the units of the
    # first library read, so the model comes before the SRAM's view in ns
    # and pF, which only the top's SDC names, in a derate.
    set block $::env(BLOCK)
    read_liberty $::env(MODEL_LIB)
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
    read_verilog $::env(MODEL_WRAPPER)
    if {![link_design -no_black_boxes ${block}_model]} {
        error "the model wrapper does not link from $::env(MODEL_WRAPPER)"
    }
    set ::clock_tree_built 1
    read_sdc constraints/$block.func.sdc
    set_propagated_clock [all_clocks]
    measure {} $report_dir/$block.tsv
} else {
    # One corner a session: once a second scene had been searched, the
    # points of its paths could not be read.
    set flat_design_only 1
    set corners [list $::env(CORNER)]
    source checks/flat_timing.tcl
    set_mode func
    set scene func_$::env(CORNER)

    # every loaded driver of the flat design, the tiles' included, annotated
    set missing [unannotated_loaded_drivers]
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
    }
    puts "parasitics: every loaded driver annotated"
    measure $scene $report_dir/taree_sdm.tsv

    # The tile alone, relinked as flat timing does for its own hold figures.
    # The flat design's scenes stay behind without parasitics, so the
    # annotation report can't judge the tile here.
    link_design sdm_tile
    define_scenes
    read_parasitics $tile_spef
    read_sdc -mode func constraints/sdm_tile.func.sdc
    set_mode func
    set_propagated_clock [all_clocks]
    measure $scene $report_dir/sdm_tile.tsv
}

set report [open $report_dir/ports.rpt w]
puts $report "port timing: passed"
close $report
