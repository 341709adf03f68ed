# Clock arrival at the port registers against the mean, flat, tiles included

set flat_design_only 1
source checks/flat_timing.tcl

set report [open $report_dir/port_skew.rpt w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

# Macros and clock gates are no sinks of the tree.
proc is_sink {clock_pin} {
    set cell [get_name [get_property [get_property $clock_pin instance] liberty_cell]]
    expr {![string match ICG* $cell] && ![string match fakeram* $cell]}
}

proc add_register {pin {tiles_only 0}} {
    upvar port_registers port_registers
    if {[get_property $pin is_port]} return
    if {$tiles_only && [tile_of [get_full_name $pin]] eq "top"} return
    set clock_pin [register_clock_pin $pin]
    if {[llength $clock_pin] && [is_sink $clock_pin]} {
        dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
}

# Registers on port paths: those that inputs reach, those that reach
# outputs, and the tile's own register on every path across a tile boundary.
proc port_registers {scene boundary} {
    set port_registers {}
    set clock_ports [get_ports -quiet {clk cfg_clk}]
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $clock_ports $port] < 0} {
            lappend inputs $port
        }
    }
    foreach end [find_timing_paths -from $inputs -path_delay max -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1] {
        add_register [get_property $end endpoint]
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        add_register [get_property $end startpoint]
    }
    foreach end [find_timing_paths -through $boundary -path_delay max -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        add_register [get_property $end startpoint] 1
        add_register [get_property $end endpoint] 1
    }
    return $port_registers
}

set boundary {}
foreach instance $tile_instances {
    lappend boundary {*}[get_pins $instance/* -filter "name != clk"]
}

report_inputs
out [format "%-10s %-8s %6s %6s %8s %6s %7s %5s  %s" scene clock sinks ports mean limit worst over register]
set copies {}
foreach mode $modes {
    set_mode $mode
    set registers [port_registers ${mode}_SS $boundary]
    if {![dict size $registers]} {
        fail "no port registers found in $mode"
        continue
    }
    foreach clock {clk cfg_clk} {
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max(0.05 * $period, 30.0)}]
        set sinks {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[is_sink $pin]} {
                lappend sinks $pin
            }
        }
        set checked {}
        dict for {name pin} $registers {
            if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
                dict set checked $name $pin
            }
        }
        foreach corner $corners {
            set scene ${mode}_$corner
            set total 0.0
            foreach pin $sinks {
                set total [expr {$total + [clock_arrival $pin $clock $scene]}]
            }
            set mean [expr {$total / [llength $sinks]}]
            set worst 0.0
            set worst_name {}
            set over {}
            dict for {name pin} $checked {
                set offset [expr {[clock_arrival $pin $clock $scene] - $mean}]
                if {abs($offset) > $limit} {
                    lappend over [list [expr {abs($offset)}] [format "%s %+.1f" $name $offset]]
                }
                if {abs($offset) >= abs($worst)} {
                    set worst $offset
                    set worst_name $name
                }
                set copy [tile_of $name]
                if {![dict exists $copies $scene $clock $copy] || abs($offset) > abs([dict get $copies $scene $clock $copy])} {
                    dict set copies $scene $clock $copy $offset
                }
            }
            out [format "%-10s %-8s %6d %6d %8.1f %6.1f %+7.1f %5d  %s" $scene $clock [llength $sinks] \
                [dict size $checked] $mean $limit $worst [llength $over] $worst_name]
            if {[llength $over]} {
                fail "port skew $scene $clock: [llength $over] of [dict size $checked] registers\
                    more than [format %.1f $limit] ps from the mean [format %.1f $mean] ps"
                foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
                    out "  [lindex $item 1]"
                }
            }
        }
    }
}

# worst offset from the mean in each tile copy and in the top's own registers
out ""
out "worst clk offset from the mean by level (ps)"
out [format "%-10s %s" scene [join [concat top $tile_instances] "   "]]
dict for {scene clocks} $copies {
    if {![dict exists $clocks clk]} continue
    set row {}
    foreach copy [concat top $tile_instances] {
        if {[dict exists $clocks clk $copy]} {
            lappend row [format %+8.1f [dict get $clocks clk $copy]]
        } else {
            lappend row [format %8s -]
        }
    }
    out [format "%-10s %s" $scene [join $row " "]]
}

out ""
if {[llength $failures]} {
    out "port skew: [llength $failures] failed"
    close $report
    exit 1
}
out "port skew: passed"
close $report
