# taree_sdm fixes on the routed top, sourced inside the ECO's incremental route

# The clock stage judges arrivals on estimated wires, which put the port
# registers' mean about 40 ps later than routing does and show a different
# spread. Both fixes below read the extracted wires, before any edit.
proc routed_arrival {clock_pin} {
    get_property [get_pins "[[$clock_pin getInst] getName]/CLK"] arrival_max_rise
}

# port registers
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
set port_arrivals {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        dict set port_arrivals $inst [routed_arrival $clock_pin]
    }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]

# clk crossing registers
# The clk registers on paths to and from cfg_clk, with their arrival at SS
# midway between early and late, as flat timing measures the skew.
proc crossing_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_SS -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
set crossing_arrivals {}
foreach {launch capture side} {clk cfg_clk startpoint cfg_clk clk endpoint} {
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -scenes func_SS -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set pin [get_property $end $side]
        if {[get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        if {![dict exists $crossing_arrivals $inst]} {
            dict set crossing_arrivals $inst [crossing_arrival [get_pins "[get_full_name [get_property $pin instance]]/CLK"]]
        }
    }
}
if {![dict size $crossing_arrivals]} {
    error "eco: no clk register on a path to or from cfg_clk"
}
set median [lindex [lsort -real [dict values $crossing_arrivals]] [expr {[dict size $crossing_arrivals] / 2}]]
puts [format "eco: %d clk crossing registers, median arrival %.1f ps" [dict size $crossing_arrivals] $median]

# early port registers
# Registers on port paths may stray 47 ps from their mean. Routed, the head of
# a scan chain beside buffer 6 came out 48 ps ahead. Each port register more
# than 30 ps ahead gets a clock buffer of its own below its leaf, which delays
# it by one stage.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set delayed 0
dict for {inst arrival} $port_arrivals {
    if {$port_mean - $arrival <= 30} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $block $buffer_master clock_eco_buffer_$delayed]
    set net [odb::dbNet_create $block clock_eco_net_$delayed]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    incr delayed
    puts [format "eco: %s %.1f ps ahead of the port registers' mean %.1f ps, given a clock buffer" \
        [$inst getName] [expr {$port_mean - $arrival}] $port_mean]
}
puts "eco: $delayed early port registers delayed"

# outlying crossing registers
# The cfg_clk trunk matches the mean of the clk crossing registers, and the
# spread is the tree builder's. It can hang a few crossing registers on a leaf
# of another group (two bits of alphas_total 55 ps after the others on one
# top, two tile_enable bits 24 ps after on the next), which the estimates of
# the clock stage don't show. Each clk crossing register more than 12 ps from
# the median moves to the nearest leaf that clocks crossing registers inside
# that band, at most four to a leaf, so that no leaf's slew grows much.
set band_leaves {}
dict for {inst arrival} $crossing_arrivals {
    if {abs($arrival - $median) <= 12.0} {
        dict set band_leaves [[$inst findITerm CLK] getNet] 0
    }
}
set moved 0
dict for {inst arrival} $crossing_arrivals {
    if {abs($arrival - $median) <= 12.0} continue
    lassign [$inst getLocation] x y
    set nearest {}
    dict for {leaf taken} $band_leaves {
        if {$taken >= 4} continue
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] leaf_x leaf_y }
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $leaf]
        }
    }
    if {![llength $nearest]} {
        error "eco: no leaf left for [$inst getName]"
    }
    set clock_pin [$inst findITerm CLK]
    set old_leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [lindex $nearest 1]
    dict incr band_leaves [lindex $nearest 1]
    incr moved
    puts [format "eco: %s %+.1f ps from the crossing median %.1f ps, from %s to %s, %.1f um away" \
        [$inst getName] [expr {$arrival - $median}] $median [$old_leaf getName] [[lindex $nearest 1] getName] \
        [expr {[lindex $nearest 0] / double($dbu)}]]
}
puts "eco: $moved crossing registers moved"
if {$delayed || $moved} {
    global_connect
}
