# Scan chains, stitched by location after the first global placement

set scan_column 10.0

# The port at the root of a clock pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

# Middle of a port or an instance pin, in database units.
proc pin_xy {term} {
    if {[catch {$term getAvgXY} found] || ![lindex $found 0]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange $found 1 2]
}

# Removes a tie cell whose net has no load left.
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

proc net_of {term name} {
    global block
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# flops by clock port
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend flops [clock_root [$inst findITerm CLK]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
foreach clock [dict keys $flops] {
    if {![dict exists $scan_chains $clock]} {
        error "scan: [llength [dict get $flops $clock]] flops on clock '$clock', which has no chains"
    }
}

# hardened blocks' chains by clock port
set segments {}
foreach inst [lsort -dictionary -index 1 [lmap inst [$block getInsts] { list $inst [$inst getName] }]] {
    set inst [lindex $inst 0]
    if {![[$inst getMaster] isBlock]} continue
    for {set chain 0} {[$inst findITerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        dict lappend segments [clock_root [$inst findITerm clk]] [list $inst $chain]
    }
}

set report {}
dict for {clock chains} $scan_chains {
    set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set tails [expr {[dict exists $segments $clock] ? [dict get $segments $clock] : {}}]
    set count [llength $chains]
    if {[llength $tails] && [llength $tails] != $count} {
        error "scan: $count chains on $clock but [llength $tails] block chains to close them"
    }

    # Behind a hardened block's chain the path to scan_out would cross the
    # whole block, which the port budget can't take. Such a chain ends instead
    # on the free flop nearest its scan_out pin, at the north side of the spine.
    set closers [lrepeat $count {}]
    if {[llength $tails]} {
        foreach chain $chains position [lsearch -all $chains *] {
            lassign [pin_xy [$block findBTerm "scan_out\[$chain\]"]] px py
            set nearest {}
            set distance {}
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [lindex $members $index] x y
                set gap [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance eq {} || $gap < $distance} {
                    set nearest $index
                    set distance $gap
                }
            }
            lset closers $position [lindex $members $nearest 2]
            set members [lreplace $members $nearest $nearest]
        }
    }

    # shares
    # Each chain gets the flops nearest the hardened block's chain that closes
    # it, up to an even share; without blocks the flops are cut into slices
    # from west to east.
    set shares [lrepeat $count {}]
    if {[llength $tails]} {
        set room [expr {([llength $members] + $count - 1) / $count}]
        set anchors [lmap tail $tails {
            lassign $tail inst index
            pin_xy [$inst findITerm "scan_in\[$index\]"]
        }]
        set pairs {}
        set index 0
        foreach member $members {
            lassign $member x y
            set share 0
            foreach anchor $anchors {
                lassign $anchor ax ay
                lappend pairs [list [expr {abs($x - $ax) + abs($y - $ay)}] $index $share]
                incr share
            }
            incr index
        }
        set taken [lrepeat [llength $members] 0]
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance index share
            if {[lindex $taken $index] || [llength [lindex $shares $share]] >= $room} continue
            lset taken $index 1
            lset shares $share [concat [lindex $shares $share] [list [lindex $members $index]]]
        }
    } else {
        set sorted [lsort -integer -index 0 $members]
        set size [expr {([llength $sorted] + $count - 1) / $count}]
        for {set share 0} {$share < $count} {incr share} {
            lset shares $share [lrange $sorted [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
        }
    }

    foreach chain $chains share $shares closer $closers tail [expr {[llength $tails] ? $tails : [lrepeat $count {}]}] {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]

        # columns, up and down, starting at the end nearest scan_in
        set order {}
        if {[llength $share]} {
            set west [tcl::mathfunc::min {*}[lmap member $share { lindex $member 0 }]]
            set width [expr {$scan_column * $dbu}]
            set columns {}
            foreach member $share {
                lassign $member x y
                set column [expr {int(($x - $west) / $width)}]
                lappend columns [list $column [expr {$column % 2 ? -$y : $y}] [lindex $member 2]]
            }
            set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $columns]] { lindex $entry 2 }]
            if {[llength $tail]} {
                # The columns are cut open after the flop nearest the block's
                # chain, so that the share ends beside it.
                lassign $tail inst index
                lassign [pin_xy [$inst findITerm "scan_in\[$index\]"]] ax ay
                set nearest 0
                set distance {}
                for {set position 0} {$position < [llength $order]} {incr position} {
                    lassign [pin_xy [[lindex $order $position] findITerm SI]] fx fy
                    set gap [expr {abs($fx - $ax) + abs($fy - $ay)}]
                    if {$distance eq {} || $gap < $distance} {
                        set nearest $position
                        set distance $gap
                    }
                }
                set order [concat [lrange $order [expr {$nearest + 1}] end] [lrange $order 0 $nearest]]
            } else {
                lassign [pin_xy $scan_in] px py
                set first [lindex $order 0]
                set last [lindex $order end]
                lassign [pin_xy [$first findITerm SI]] fx fy
                lassign [pin_xy [$last findITerm SI]] lx ly
                if {abs($px - $lx) + abs($py - $ly) < abs($px - $fx) + abs($py - $fy)} {
                    set order [lreverse $order]
                }
            }
        }

        # SDFH has QN only, so every flop inverts the shifted bit: a pattern
        # leaves a chain of n flops inverted n times, plus the count of the
        # block chain that closes it.
        set net [net_of $scan_in "scan_in_$chain"]
        set cells {}
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [net_of [$flop findITerm QN] "scan_q_[$flop getId]"]
            lappend cells [string map {\\ ""} [$flop getName]]
        }
        if {[llength $tail]} {
            lassign $tail inst index
            set pin [$inst findITerm "scan_in\[$index\]"]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $net
            drop_tie $old
            set net [net_of [$inst findITerm "scan_out\[$index\]"] "[$inst getName]_scan_out_$index"]
            lappend cells "[$inst getName]/scan_in\[$index\]"
        }
        if {$closer ne ""} {
            [$closer findITerm SI] connect $net
            set net [net_of [$closer findITerm QN] "scan_q_[$closer getId]"]
            lappend cells [string map {\\ ""} [$closer getName]]
        }

        # the RTL ties scan_out low, or at the top wires it to the block's chain
        set old [$scan_out getNet]
        if {$old ne $net} {
            $scan_out disconnect
            $scan_out connect $net
            drop_tie $old
        }
        # A net that keeps the port's name would drive the port a second time
        # in a netlist written from the layout.
        set stale [$block findNet [$scan_out getName]]
        if {$stale ne "NULL" && $stale ne $net} {
            $stale rename "scan_link_$chain"
        }
        set length [expr {[llength $order] + ($closer ne "")}]
        lappend report [list $chain $clock $length $cells [$scan_in getName] [$scan_out getName]]
        puts [format "scan chain %2d on %-8s %5d flops%s" $chain $clock $length \
            [expr {[llength $tail] ? " and [[lindex $tail 0] getName] chain [lindex $tail 1]" : ""}]]
    }
}

# scan definition for the tester and the benches
set file [open $build_dir/scan_chains.json w]
puts $file "{\n  \"design\": \"$top_module\",\n  \"inverting\": true,\n  \"chains\": \["
set entries {}
foreach entry $report {
    lassign $entry chain clock length cells scan_in scan_out
    set names [join [lmap cell $cells { format {"%s"} [string map {\" \\\"} $cell] }] ",\n        "]
    lappend entries [format "    {\"chain\": %d, \"clock\": \"%s\", \"scan_in\": \"%s\", \"scan_out\": \"%s\",\n     \"flops\": %d, \"order\": \[\n        %s\]}" \
        $chain $clock $scan_in $scan_out $length $names]
}
puts $file "[join $entries ",\n"]\n  \]\n}"
close $file
