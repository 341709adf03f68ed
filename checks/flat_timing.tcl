# Flat timing of taree_sdm with the eight tiles read as routed netlists

# inputs
proc input_file {name} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    set path $::env($name)
    if {![file isfile $path] || [file size $path] == 0} {
        error "$name: no such file $path"
    }
    return $path
}

set top_netlist [input_file TOP_NETLIST]
set tile_netlist [input_file TILE_NETLIST]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set tile_instances {}
for {set tile 0} {$tile < 8} {incr tile} {
    lappend tile_instances u_tile_$tile
}
set modes {func shift}

# A session that loads both corners' libraries takes each cell's arcs from
# the SS views, so FF drops the arcs that only its views have (XOR2's
# non-unate ones). A caller that measures one corner names it before this.
if {![info exists corners]} {
    set corners {SS FF}
}

# libraries: flops RVT, logic in three Vt, the SRAM's typical view at both corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_lib $lib_dir/fakeram_256x128.lib
proc cell_libraries {corner} {
    global lib_dir
    set files [list $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
    foreach vt {R L SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib.gz
        }
    }
    return $files
}

foreach corner $corners {
    foreach file [cell_libraries $corner] { read_liberty $file }
}
read_liberty $sram_lib
suppress_message STA 1556

# The SS views are read first, so cells keep their pins and functions from
# them and each scene takes the delays of its own corner.
proc define_scenes {} {
    global modes corners sram_lib
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [cell_libraries $corner] $sram_lib]
        }
    }
}

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes taree_sdm]} {
    error "taree_sdm does not link from $top_netlist and $tile_netlist"
}
define_scenes

# The netlist writer renames a net that shares its name with a port but is
# not on it (the tiles' scan_out nets become net_scan_out_0_ and so on),
# while the SPEF keeps the old name. We read a copy of the SPEF with the
# netlist's names, or those nets would get the port net's parasitics.
proc spef_with_netlist_names {spef copy} {
    set port_names {}
    foreach port [get_ports *] {
        dict set port_names [get_full_name $port] 1
    }
    set input [open $spef r]
    set text [read $input]
    close $input
    set map_end [string first "\n*D_NET" $text]
    if {$map_end < 0} {
        error "$spef has no nets"
    }
    set renamed 0
    set map {}
    foreach line [split [string range $text 0 $map_end] "\n"] {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $port_names $name]} {
            set netlist_name net_[regsub -all {[^A-Za-z0-9_]} $name _]
            if {[llength [get_nets -quiet $netlist_name]]} {
                set line "$index $netlist_name"
                incr renamed
            }
        }
        lappend map $line
    }
    if {!$renamed} {
        return $spef
    }
    set output [open $copy w]
    puts -nonewline $output [join $map "\n"]
    puts -nonewline $output [string range $text $map_end+1 end]
    close $output
    puts "parasitics: $renamed nets of $spef renamed as in the netlist"
    return $copy
}

# parasitics: one file serves both corners when they name the same one
set top_spef {}
set tile_spef {}
foreach corner $corners {
    dict set top_spef $corner [input_file TOP_SPEF_$corner]
    dict set tile_spef $corner [input_file TILE_SPEF_$corner]
}
proc read_parasitics {spef_files {path ""}} {
    global modes corners report_dir
    set shared [expr {[llength [lsort -unique [dict values $spef_files]]] == 1}]
    foreach corner $corners {
        set spef [dict get $spef_files $corner]
        if {$path eq ""} {
            set spef [spef_with_netlist_names $spef $report_dir/[file rootname [file tail $spef]]_$corner.spef]
        }
        set where [expr {$path eq "" ? {} : [list -path $path]}]
        if {$shared} {
            read_spef {*}$where $spef
            return
        }
        foreach mode $modes {
            read_spef -corner ${mode}_$corner {*}$where $spef
        }
    }
}

read_parasitics $top_spef
foreach instance $tile_instances {
    read_parasitics $tile_spef $instance
}

# A driver without parasitics is only accepted on a net that has no load.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
        error "parasitic annotation report not understood"
    }
    set missing {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "parasitic annotation report names $name, which is no pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    return $missing
}

# Port budgets count from the register nearest the mean clock arrival of the
# top's own registers, as in the top's sign-off, where the tiles are macros.
# Over the flat netlist the tiles' registers would move that mean by about
# 20 ps, so the SDCs are read from copies that name this reference instead.
proc top_reference {clock} {
    foreach other [all_clocks] { set_propagated_clock $other }
    set scene_names [lmap scene [sta::scenes] { $scene name }]
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_tile_* $name]} continue
        set cell [get_property $pin instance]
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
        foreach scene $scene_names {
            with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                dict set latencies $name $scene [expr {($early + $late) / 2.0}]
            }
        }
    }
    if {![dict size $latencies]} {
        error "no top register of $clock has a rising arrival"
    }
    set sums {}
    dict for {name scenes} $latencies {
        dict for {scene time} $scenes {
            dict lappend sums $scene $time
        }
    }
    set means [dict map {scene values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set best {}
    foreach name [lsort [dict keys $latencies]] {
        set off 0.0
        dict for {scene time} [dict get $latencies $name] {
            set off [expr {max($off, abs($time - [dict get $means $scene]))}]
        }
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $name] }
    }
    puts [format "port budgets of %s from %s, %.1f ps from the top registers' mean" $clock [lindex $best 1] [lindex $best 0]]
    return [list -clock $clock -reference_pin [get_pins [lindex $best 1]]]
}

# constraints of both modes, with budgets from the built tree
set ::clock_tree_built 1
foreach mode $modes {
    set source [open constraints/taree_sdm.$mode.sdc]
    set text [read $source]
    close $source
    set count [regsub -all {\[at_mean_arrival } $text {[top_reference } text]
    if {$count == 0} {
        error "constraints/taree_sdm.$mode.sdc: no at_mean_arrival to replace"
    }
    set copy $report_dir/taree_sdm.$mode.sdc
    set sink [open $copy w]
    puts -nonewline $sink $text
    close $sink
    read_sdc -mode $mode $copy
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# clock arrival at a register clock pin, midway between early and late
set arrival_cache {}
proc clock_arrival {pin clock scene} {
    global arrival_cache
    set key [list [get_full_name $pin] $scene]
    if {[dict exists $arrival_cache $key]} {
        return [dict get $arrival_cache $key]
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict set arrival_cache $key $arrival
    return $arrival
}

set clock_pin_cache {}
proc register_clock_pin {pin} {
    global clock_pin_cache
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    if {![dict exists $clock_pin_cache $name]} {
        dict set clock_pin_cache $name [get_pins -of_objects $instance -filter "is_register_clock == 1"]
    }
    return [dict get $clock_pin_cache $name]
}

proc tile_of {name} {
    if {[regexp {^(u_tile_[0-7])/} $name -> tile]} {
        return $tile
    }
    return top
}

proc report_inputs {} {
    global top_netlist tile_netlist top_spef tile_spef
    out "top:  $top_netlist"
    out "      parasitics SS [dict get $top_spef SS], FF [dict get $top_spef FF]"
    out "tile: $tile_netlist"
    out "      parasitics SS [dict get $tile_spef SS], FF [dict get $tile_spef FF]"
    out ""
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    if {[llength [info commands out]]} {
        out "FAIL $message"
    } else {
        puts "FAIL $message"
    }
}

if {[info exists flat_design_only]} {
    return
}

set report [open $report_dir/flat_timing.rpt w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

report_inputs
set missing [unannotated_loaded_drivers]
out "parasitics: [llength $missing] loaded drivers without parasitics"
foreach name [lrange $missing 0 9] {
    out "  $name"
}
if {[llength $missing]} {
    fail "parasitics: [llength $missing] loaded drivers have none"
}

# slack by mode and corner
proc worst_endpoint {delay scene} {
    set end [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    get_full_name [get_property $end endpoint]
}

out ""
out [format "%-10s %12s %12s %12s %12s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        lappend scenes ${mode}_$corner
    }
}
foreach scene $scenes {
    set setup_wns [worst_slack -max -scene $scene]
    set setup_tns [total_negative_slack -max -scene $scene]
    set hold_wns [worst_slack -min -scene $scene]
    set hold_tns [total_negative_slack -min -scene $scene]
    out [format "%-10s %12.1f %12.1f %12.1f %12.1f" $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0} {
        fail "setup $scene: wns [format %.1f $setup_wns] ps, tns [format %.1f $setup_tns] ps\
            at [worst_endpoint max $scene]"
    }
    if {$hold_wns < 0} {
        fail "hold $scene: wns [format %.1f $hold_wns] ps, tns [format %.1f $hold_tns] ps\
            at [worst_endpoint min $scene]"
    }
}

# full reports of the worst paths
set paths_file $report_dir/flat_paths.rpt
file delete $paths_file
foreach scene $scenes {
    if {[string match *_SS $scene]} {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $paths_file
    }
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths_file
}

# paths across a tile boundary
set boundary {}
foreach instance $tile_instances {
    lappend boundary {*}[get_pins $instance/* -filter "name != clk"]
}
out ""
out "worst paths across a tile boundary (ps)"
out [format "%-10s %-5s %8s  %s" scene check slack "startpoint -> endpoint"]
foreach scene $scenes {
    set checks {hold min}
    if {[string match *_SS $scene]} {
        set checks {setup max hold min}
    }
    foreach {check delay} $checks {
        set ends [find_timing_paths -through $boundary -path_delay $delay -scenes $scene \
            -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "no $check path across a tile boundary in $scene"
        }
        foreach end $ends {
            out [format "%-10s %-5s %8.1f  %s -> %s" $scene $check [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        report_checks -through $boundary -path_delay $delay -scenes $scene -group_path_count 1 \
            -format full_clock_expanded -digits 1 >> $paths_file
    }
}

# Inter-clock skew at the registers between clk and cfg_clk: for each
# register pair joined by a path, the capture clock's arrival less the
# launch clock's, both midway between early and late.
set skew_limit 30.0
out ""
out "clk and cfg_clk skew at the crossing registers, limit $skew_limit ps"
out [format "%-10s %6s %5s %9s %9s %8s  %s" scene pairs over "clk mean" "cfg mean" worst "launch -> capture"]
foreach mode $modes {
    set_mode $mode
    set pairs {}
    foreach {launch capture} {clk cfg_clk cfg_clk clk} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -scenes ${mode}_SS -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach end $ends {
            set start [get_property $end startpoint]
            set stop [get_property $end endpoint]
            if {[get_property $start is_port] || [get_property $stop is_port]} continue
            set launch_pin [register_clock_pin $start]
            set capture_pin [register_clock_pin $stop]
            if {![llength $launch_pin] || ![llength $capture_pin]} continue
            dict set pairs [list [get_full_name $launch_pin] [get_full_name $capture_pin]] \
                [list $launch_pin $launch $capture_pin $capture]
        }
    }
    if {![dict size $pairs]} {
        fail "no register pair between clk and cfg_clk in $mode"
        continue
    }
    foreach corner $corners {
        set scene ${mode}_$corner
        set worst 0.0
        set worst_pair {}
        set over 0
        set arrivals {clk {} cfg_clk {}}
        dict for {names pair} $pairs {
            lassign $pair launch_pin launch capture_pin capture
            set launch_arrival [clock_arrival $launch_pin $launch $scene]
            set capture_arrival [clock_arrival $capture_pin $capture $scene]
            dict set arrivals $launch [lindex $names 0] $launch_arrival
            dict set arrivals $capture [lindex $names 1] $capture_arrival
            set skew [expr {$capture_arrival - $launch_arrival}]
            if {abs($skew) > $skew_limit} {
                incr over
            }
            if {abs($skew) >= abs($worst)} {
                set worst $skew
                set worst_pair $names
            }
        }
        set means {}
        foreach clock {clk cfg_clk} {
            set values [dict values [dict get $arrivals $clock]]
            lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        out [format "%-10s %6d %5d %9.1f %9.1f %8.1f  %s -> %s" $scene [dict size $pairs] $over {*}$means $worst {*}$worst_pair]
        if {$over} {
            fail "clock crossing skew $scene: $over of [dict size $pairs] register pairs over $skew_limit ps,\
                worst [format %.1f $worst] ps from [join $worst_pair { to }]"
        }
    }
}

# Tile port budgets against the top's side of each flat path at SS. An
# input's outside share is its latest arrival at the tile pin less the mean
# clock arrival at that tile's registers. An output's is that mean plus the
# period, less the setup uncertainty and the pin's latest required time.
proc tile_budgets {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set groups {}
    set ports {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^create_clock .*-period ([0-9.]+)} $line -> period]} {
            dict set groups period $period
        } elseif {[regexp {^set_clock_uncertainty -setup ([0-9.]+)} $line -> uncertainty]} {
            dict set groups uncertainty $uncertainty
        } elseif {[regexp {^set (\w+) \[get_ports (.+)\]$} $line -> name patterns]} {
            dict set ports $name [string trim $patterns "{}"]
        } elseif {[regexp {^set_(input|output)_delay \{\*\}\$outside -max ([0-9.]+) (.+)$} $line -> direction budget target]} {
            if {[regexp {^\$(\w+)$} $target -> name]} {
                if {![dict exists $ports $name]} {
                    error "$sdc: budget on \$$name, which names no ports"
                }
                set patterns [dict get $ports $name]
            } elseif {[regexp {^\[get_ports (.+)\]$} $target -> patterns]} {
                set patterns [string trim $patterns "{}"]
                set name [lindex $patterns 0]
            } else {
                error "$sdc: budget line not understood: $line"
            }
            dict set groups budget "$direction $name" [list $budget $patterns]
        }
    }
    foreach key {period uncertainty budget} {
        if {![dict exists $groups $key]} {
            error "$sdc: no $key found"
        }
    }
    return $groups
}

# A pin that the timer can't report (an unread record bit) gives no time,
# and the table counts the pins that did.
proc pin_times {command pin scene} {
    if {[catch {with_output_to_variable text { $command -scene $scene -digits 3 $pin }}]} {
        return {}
    }
    set times {}
    foreach {all early late} [regexp -all -inline {[rf] ([-0-9.]+|---):([-0-9.]+|---)} $text] {
        if {$late ne "---"} {
            lappend times $late
        }
    }
    return $times
}

set tile_sdc constraints/sdm_tile.func.sdc
if {[info exists ::env(TILE_FUNC_SDC)]} {
    set tile_sdc $::env(TILE_FUNC_SDC)
}
set budgets [tile_budgets $tile_sdc]
set period [dict get $budgets period]
set uncertainty [dict get $budgets uncertainty]
set_mode func
set tile_clock_mean {}
foreach pin [all_registers -clock_pins] {
    set tile [tile_of [get_full_name $pin]]
    if {$tile eq "top"} continue
    dict lappend tile_clock_mean $tile [clock_arrival $pin clk func_SS]
}
out ""
out "tile port budgets against the top's side at func_SS (ps)"
out [format "%-7s %-14s %6s %8s %8s %8s  %s" port group pins budget share headroom "worst pin"]
dict for {key entry} [dict get $budgets budget] {
    lassign $key direction name
    lassign $entry budget patterns
    set worst {}
    set measured 0
    foreach instance $tile_instances {
        set arrivals [dict get $tile_clock_mean $instance]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                if {$direction eq "input"} {
                    set times [pin_times report_arrival $pin func_SS]
                    if {![llength $times]} continue
                    set share [expr {[lindex [lsort -real $times] end] - $mean}]
                } else {
                    set times [pin_times report_required $pin func_SS]
                    if {![llength $times]} continue
                    set share [expr {$mean + $period - $uncertainty - [lindex [lsort -real $times] 0]}]
                }
                incr measured
                if {$worst eq "" || $share > $worst} {
                    set worst $share
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    if {!$measured} {
        fail "tile port budget $direction $name: no pin of [join $patterns] has a time at func_SS"
        continue
    }
    out [format "%-7s %-14s %6d %8.1f %8.1f %8.1f  %s" $direction $name $measured $budget $worst \
        [expr {$budget - $worst}] $worst_pin]
    if {$worst > $budget} {
        fail "tile port budget $direction $name: the top takes [format %.1f $worst] ps of a $budget ps budget at $worst_pin"
    }
}

# hold between registers inside each tile, flat
proc worst_internal_hold {registers scene} {
    set ends [find_timing_paths -from $registers -to $registers -path_delay min -scenes $scene -group_path_count 1]
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no hold path between the registers in $scene"
    }
    return $worst
}

set tile_registers {}
foreach register [all_registers -cells] {
    dict lappend tile_registers [tile_of [get_full_name $register]] $register
}
set flat_hold {}
foreach instance $tile_instances {
    foreach scene $scenes {
        dict set flat_hold $instance $scene [worst_internal_hold [dict get $tile_registers $instance] $scene]
    }
}

# The same paths in the tile alone, from its own SPEF and constraints.
# Relinking keeps the earlier scenes, which are left without parasitics,
# and each name then reaches its new scene.
link_design sdm_tile
define_scenes
read_parasitics $tile_spef
foreach mode $modes {
    read_sdc -mode $mode constraints/sdm_tile.$mode.sdc
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set alone_hold {}
set registers [all_registers -cells]
foreach scene $scenes {
    dict set alone_hold $scene [worst_internal_hold $registers $scene]
}

out ""
out "hold between registers inside the tiles, flat against the tile alone (ps)"
out [format "%-10s %8s %8s %8s  %s" scene alone flat change "worst copy"]
foreach scene $scenes {
    set alone [dict get $alone_hold $scene]
    set worst {}
    foreach instance $tile_instances {
        set slack [dict get $flat_hold $instance $scene]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_instance $instance
        }
    }
    out [format "%-10s %8.1f %8.1f %8.1f  %s" $scene $alone $worst [expr {$worst - $alone}] $worst_instance]
}

out ""
if {[llength $failures]} {
    out "flat timing: [llength $failures] failed"
    close $report
    exit 1
}
out "flat timing: passed"
close $report
