# taree_sdm fixes on the routed top, sourced inside the ECO's incremental route

# early port registers
# The clock stage can only judge arrivals on estimated wires, which put the
# port registers' mean 70 ps later than routing does. Routed, a register at
# the head of a scan chain beside buffer 6 came out 48 ps ahead of the mean,
# over the 47 ps that port registers may stray. Each port register more than
# 30 ps ahead of the mean on the extracted wires gets a clock buffer of its own
# below its leaf, which delays it by one stage.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        dict set port_registers [$inst getName] $clock_pin
    }
}
proc routed_arrival {clock_pin} {
    get_property [get_pins "[[$clock_pin getInst] getName]/CLK"] arrival_max_rise
}
set arrivals [lmap clock_pin [dict values $port_registers] { routed_arrival $clock_pin }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set delayed 0
dict for {name clock_pin} $port_registers {
    set before [routed_arrival $clock_pin]
    if {$mean - $before <= 30} continue
    set leaf [$clock_pin getNet]
    lassign [[$clock_pin getInst] getLocation] x y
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
        $name [expr {$mean - $before}] $mean]
}
if {$delayed} {
    global_connect
    estimate_parasitics -placement
    read_spef $build_dir/5_3_route.spef
}
puts "eco: $delayed early port registers delayed"
