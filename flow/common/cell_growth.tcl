# Standard cells of one stage by kind, and the growth table of the stages counted so far

source flow/common/setup.tcl

set stage $::env(STAGE)
set stages {2_floorplan 3_scan 4_1_global 4_place 5_1_clock 5_2_groute 5_3_route 5_4_eco 6_final 7_vt}
if {$stage ni $stages} {
    error "cell growth: no stage $stage among $stages"
}
set detail_stage 6_final
set report_dir build/$block_name
set kinds_dir $report_dir/cell_growth
file mkdir $kinds_dir

read_db $build_dir/$stage.odb
layout_hook loaded
set block [ord::get_db_block]

# kinds of the stage before
# A cell keeps the kind it had when it first appeared, since the same name
# can come from different steps: placement's own buffers and the timing
# repair's are both named rebufferN.
set previous {}
foreach earlier [lrange $stages 0 [expr {[lsearch $stages $stage] - 1}]] {
    if {[file exists $build_dir/$earlier.odb]} {
        set previous $earlier
    }
}
set known {}
if {$previous ne ""} {
    if {![file exists $kinds_dir/$previous.tsv]} {
        error "cell growth: $previous is not counted yet, which $stage builds on"
    }
    set file [open $kinds_dir/$previous.tsv]
    foreach line [split [read -nonewline $file] "\n"] {
        lassign [split $line "\t"] name kind first master
        dict set known $name [list $kind $first]
    }
    close $file
}

# kinds of new cells, by name
set name_kinds {
    {^hold\d+$}                                           hold
    {^(clkbuf|clkload)}                                   {clock tree}
    {^(cfg_clk_trunk|clock_port_buffer|clock_eco_buffer|sram_clock_buffer)_\d+$} {clock fixes}
    {^(input|output)\d+$}                                 {port buffers}
    {^(max_length|load_slew|max_cap|max_slew|max_fanout|wire)\d+$} {wire repair}
    {^(remap|clone|split)\d+$}                            {timing repair}
    {^lockup}                                             {scan lockups}
}
proc new_kind {name} {
    global name_kinds stage previous
    if {$previous eq ""} {
        return synthesized
    }
    # Timing-driven global placement keeps the buffers it sizes nets with.
    if {[regexp {^rebuffer\d+$} $name]} {
        return [expr {$stage eq "4_1_global" ? "placement buffers" : "timing repair"}]
    }
    foreach {pattern kind} $name_kinds {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return other
}

# standard cells: no taps, fill, antenna cells or macros
set cell_types {CORE CORE_TIEHIGH CORE_TIELOW}
set cells {}
set file [open $kinds_dir/$stage.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $cell_types} continue
    set name [$inst getName]
    if {[regexp {^TIE(HI|LO)} [$master getName]]} {
        set kind ties
        set first [expr {[dict exists $known $name] ? [lindex [dict get $known $name] 1] : $stage}]
    } elseif {[dict exists $known $name]} {
        lassign [dict get $known $name] kind first
    } else {
        set kind [new_kind $name]
        set first $stage
    }
    dict set cells $name [list $kind $first]
    puts $file "$name\t$kind\t$first\t[$master getName]"
}
close $file
puts "cell growth: $stage has [dict size $cells] standard cells"

# Hold chains and repair trees of the routed stage, with its extracted wires
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc kind_of {inst} {
    global cells
    set name [$inst getName]
    expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] : ""}
}
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc stem {name} {
    set name [string map {\\ {}} $name]
    regsub -all {\[\d+\]} $name {[*]} name
    regsub -all {_\d+(?=[._/]|$)} $name {_*} name
    return $name
}
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc cell_master {cell} {
    global block
    [$block findInst [get_full_name $cell]] getMaster
}

# Where a hold chain ends: what the worst hold path through its first cell
# is captured by.
proc hold_group {path} {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    if {[get_property $endpoint is_port]} {
        return "output port [stem [get_full_name $endpoint]]"
    }
    set pin [get_property $endpoint lib_pin_name]
    set master [cell_master [get_property $endpoint instance]]
    if {[$master isBlock]} {
        return "[$master getName] [stem $pin]"
    }
    if {$pin eq "SI"} {
        return "scan input (SI)"
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        return "crossing [get_name $launch] to [get_name $capture]"
    }
    if {[get_property $startpoint is_port]} {
        return "input port [stem [get_full_name $startpoint]]"
    }
    set source [cell_master [get_property $startpoint instance]]
    if {[$source isBlock]} {
        return "from [$source getName] [stem [get_property $startpoint lib_pin_name]]"
    }
    return "register $pin"
}

# Delay of the hold cells on a path, from the input of the first cell of
# each run to the output of its last.
proc hold_delay {path} {
    global cells
    set delay 0.0
    set start {}
    foreach point [get_property $path points] {
        set cell [file dirname [get_full_name [get_property $point pin]]]
        if {[dict exists $cells $cell] && [lindex [dict get $cells $cell] 0] eq "hold"} {
            if {$start eq ""} {
                set start [get_property $point arrival]
            }
            set end [get_property $point arrival]
        } elseif {$start ne ""} {
            set delay [expr {$delay + $end - $start}]
            set start {}
        }
    }
    if {$start ne ""} {
        set delay [expr {$delay + $end - $start}]
    }
    return $delay
}

# Each chain is grouped by the worst hold path through its first cell. The
# cells it needs are estimated per scene from the slack that path would
# have without its hold cells, as a share of their delay; wires and loads
# that would change with them are not counted.
proc hold_chains {} {
    global block scenes hold_margin
    set groups {}
    foreach inst [$block getInsts] {
        if {[kind_of $inst] ne "hold"} continue
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver ne "" && [kind_of [$driver getInst]] eq "hold"} continue

        # the chain: this cell and every hold cell below it
        set chain {}
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue cell]
            lappend chain $cell
            foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [kind_of [$iterm getInst]] eq "hold"} {
                    lappend queue [$iterm getInst]
                }
            }
        }

        set worst {}
        set need 0.0
        foreach scene $scenes {
            foreach path [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min \
                    -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                set delay [hold_delay $path]
                if {$delay > 0} {
                    set need [expr {max($need, min(1.0, ($hold_margin - $slack + $delay) / $delay))}]
                }
                if {![llength $worst] || $slack < [lindex $worst 1]} {
                    set worst [list $path $slack]
                }
            }
        }
        if {![llength $worst]} {
            dict lappend groups "no timed path" [list $chain {} [llength $chain]]
            continue
        }
        lassign $worst path slack
        set needed [expr {int(ceil($need * [llength $chain] - 1e-6))}]
        dict lappend groups [hold_group $path] [list $chain $slack $needed]
    }
    return $groups
}

set added_kinds {{placement buffers} {wire repair} {timing repair} {port buffers} hold}

proc module_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [$master getName]
    }
    set name [string map {\\ {}} [$inst getName]]
    expr {[string first . $name] > 0 ? [stem [lindex [split $name .] 0]] : "the top"}
}

# The root of a repair tree: up through added repeaters to the pin or port
# that drives the net. Returns that net and a name for it.
proc tree_root {inst} {
    global added_kinds
    while {[is_repeater $inst] && [kind_of $inst] in $added_kinds} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list {} unconnected]
        }
        foreach bterm [$net getBTerms] {
            return [list $net "port [stem [$bterm getName]]"]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net "undriven net"]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list $net "[[$inst getMaster] getName] [stem [[$driver getMTerm] getName]]"]
        }
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {[kind_of $inst] in $added_kinds} {
        return [list $net "rebuilt logic in [module_of $inst]"]
    }
    if {[regexp {^(.*)\$_[A-Z]} $name -> register]} {
        return [list $net "register [stem $register]"]
    }
    return [list $net "logic in [module_of $inst]"]
}

# Loads that the tree under a net reaches, counted by module
proc tree_loads {net} {
    global added_kinds
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict incr loads ports
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst] && [kind_of $inst] in $added_kinds} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                dict incr loads [module_of $inst]
            }
        }
    }
    return $loads
}

proc repair_trees {} {
    global block
    set trees {}
    set reached {}
    foreach inst [$block getInsts] {
        set kind [kind_of $inst]
        if {$kind ni {{placement buffers} {wire repair} {timing repair} {port buffers}}} continue
        lassign [tree_root $inst] net label
        if {$net ne "" && ![dict exists $reached $net]} {
            dict set reached $net [tree_loads $net]
        }
        dict lappend trees $label [list $kind $net]
    }

    # each root's name gets up to three modules with a sixth or more of its loads
    set named {}
    dict for {label entries} $trees {
        set loads {}
        foreach net [lsort -unique [lmap entry $entries { lindex $entry 1 }]] {
            if {$net ne "" && [dict exists $reached $net]} {
                dict for {module count} [dict get $reached $net] {
                    dict incr loads $module $count
                }
            }
        }
        set total [tcl::mathop::+ 0 {*}[dict values $loads]]
        set main {}
        foreach {module count} [lsort -stride 2 -integer -decreasing -index 1 $loads] {
            if {$count >= $total / 6.0 && [llength $main] < 3} {
                lappend main $module
            }
        }
        set name [expr {[llength $main] ? "$label to [join $main {, }]" : $label}]
        foreach entry $entries {
            dict lappend named $name [lindex $entry 0]
        }
    }
    return $named
}

if {$stage eq $detail_stage} {
    set ::clock_tree_built 1
    timing_scenes
    wire_estimates
    read_spef $build_dir/$stage.spef

    set detail [open $kinds_dir/detail.txt w]
    puts $detail "Hold chains of $stage by the pin that captures the worst hold path through them"
    puts $detail "(slack: worst of the four scenes; needed: cells that would keep $hold_margin ps in every scene,"
    puts $detail "estimated from the hold cells' share of each path's delay)"
    puts $detail ""
    set added_in {}
    foreach counted_stage $stages {
        dict for {name entry} $cells {
            if {[lindex $entry 0] eq "hold" && [lindex $entry 1] eq $counted_stage} {
                lappend added_in $counted_stage
                break
            }
        }
    }
    set columns [list group chains cells {*}$added_in {worst ps} {median} needed]
    set row_format "%-34s %6s %6s[string repeat { %10s} [llength $added_in]] %8s %8s %6s"
    puts $detail [format $row_format {*}$columns]
    set rows {}
    dict for {group chains} [hold_chains] {
        set count 0
        set needed 0
        set by_stage {}
        set slacks {}
        foreach entry $chains {
            lassign $entry chain slack chain_needed
            incr count [llength $chain]
            incr needed $chain_needed
            foreach cell $chain {
                dict incr by_stage [lindex [dict get $cells [$cell getName]] 1]
            }
            if {$slack ne ""} {
                lappend slacks $slack
            }
        }
        set stage_counts [lmap added $added_in { expr {[dict exists $by_stage $added] ? [dict get $by_stage $added] : 0} }]
        lappend rows [list $group [llength $chains] $count {*}$stage_counts \
            [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}] \
            [expr {[llength $slacks] ? [format %.1f [median $slacks]] : "-"}] $needed]
    }
    set totals [lrepeat [expr {[llength $added_in] + 3}] 0]
    foreach row [lsort -integer -decreasing -index 2 $rows] {
        puts $detail [format $row_format {*}$row]
        set sums [concat [lrange $row 1 end-3] [lindex $row end]]
        set totals [lmap total $totals sum $sums { expr {$total + $sum} }]
    }
    puts $detail [format $row_format all {*}[lrange $totals 0 end-1] "" "" [lindex $totals end]]
    puts $detail ""
    puts $detail "Repair and port buffers of $stage by the net they sit on (its driver)"
    puts $detail ""
    set kinds {{placement buffers} {wire repair} {timing repair} {port buffers}}
    set row_format "%-64s %10s %10s %10s %10s %7s"
    puts $detail [format $row_format root placement wire timing ports all]
    set rows {}
    dict for {root found} [repair_trees] {
        set row [list $root]
        foreach kind $kinds {
            lappend row [llength [lsearch -all -exact $found $kind]]
        }
        lappend row [llength $found]
        lappend rows $row
    }
    set shown 0
    set rest [lrepeat 5 0]
    set totals [lrepeat 5 0]
    foreach row [lsort -integer -decreasing -index 5 $rows] {
        foreach position {0 1 2 3 4} {
            lset totals $position [expr {[lindex $totals $position] + [lindex $row $position+1]}]
        }
        if {[incr shown] <= 25} {
            puts $detail [format $row_format {*}$row]
        } else {
            foreach position {0 1 2 3 4} {
                lset rest $position [expr {[lindex $rest $position] + [lindex $row $position+1]}]
            }
        }
    }
    if {$shown > 25} {
        puts $detail [format $row_format "[expr {$shown - 25}] other roots" {*}$rest]
    }
    puts $detail [format $row_format all {*}$totals]
    close $detail
}

# growth table over every stage counted so far
set counted {}
foreach candidate $stages {
    if {[file exists $build_dir/$candidate.odb] && [file exists $kinds_dir/$candidate.tsv]} {
        lappend counted $candidate
    }
    if {$candidate eq $stage} break
}
set kinds {synthesized ties {placement buffers} {wire repair} {timing repair} {port buffers} {clock tree}
    {clock fixes} hold {scan lockups} other}
set table {}
set examples {}
foreach counted_stage $counted {
    set file [open $kinds_dir/$counted_stage.tsv]
    foreach line [split [read -nonewline $file] "\n"] {
        lassign [split $line "\t"] name kind first master
        if {$kind ni $kinds} {
            error "cell growth: $name has kind '$kind' in $counted_stage.tsv"
        }
        dict incr table [list $counted_stage $kind]
        if {$kind eq "other"} {
            dict lappend examples $counted_stage "$name ($master)"
        }
    }
    close $file
}
proc count {stage kind} {
    global table
    set key [list $stage $kind]
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

set baseline [lindex $counted 0]
set last [lindex $counted end]
set report [open $report_dir/cell_growth.rpt w]
puts $report "Standard cells of $block_name by kind, from the layouts in $build_dir"
puts $report "(taps, fill, antenna cells and macros left out; each cell keeps the kind of the stage it first appeared in)"
puts $report ""
set header [format %-18s kind]
foreach counted_stage $counted {
    append header [format " %11s" $counted_stage]
}
append header [format " %8s %6s" growth share]
puts $report $header
set totals {}
foreach counted_stage $counted {
    set total 0
    foreach kind $kinds {
        incr total [count $counted_stage $kind]
    }
    dict set totals $counted_stage $total
}
set growth_total [expr {[dict get $totals $last] - [dict get $totals $baseline]}]
foreach kind $kinds {
    set line [format %-18s $kind]
    foreach counted_stage $counted {
        append line [format " %11d" [count $counted_stage $kind]]
    }
    set growth [expr {[count $last $kind] - [count $baseline $kind]}]
    set share [expr {$growth_total ? 100.0 * $growth / $growth_total : 0.0}]
    append line [format " %+8d %5.1f%%" $growth $share]
    puts $report $line
}
set line [format %-18s all]
foreach counted_stage $counted {
    append line [format " %11d" [dict get $totals $counted_stage]]
}
append line [format " %+8d %5.1f%%" $growth_total \
    [expr {[dict get $totals $baseline] ? 100.0 * $growth_total / [dict get $totals $baseline] : 0.0}]]
puts $report $line
puts $report ""
puts $report "The share of the last column is of the growth, and in the row 'all' of the $baseline count."

foreach counted_stage $counted {
    if {[count $counted_stage other]} {
        puts $report "other at $counted_stage: [join [lrange [dict get $examples $counted_stage] 0 4] {, }]"
    }
}
if {$detail_stage in $counted && [file exists $kinds_dir/detail.txt]} {
    set file [open $kinds_dir/detail.txt]
    puts $report ""
    puts $report [read -nonewline $file]
    close $file
}
close $report
