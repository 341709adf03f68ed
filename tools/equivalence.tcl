# laypnr script: netlists of a placed or routed database for the equivalence check

set inputs $::env(EQUIV_INPUTS)
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net of the scan_in port that starts the chain ending at this pin.
# Repair may leave inverter pairs, delay cells and lockup latches on it.
proc chain_port_net {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell]} {
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match DLL* $cell]} {
            set net [[$inst findITerm D] getNet]
        } else {
            break
        }
    }
    error "equivalence: no scan_in port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

write_verilog $inputs/placed.v

# functional copy
# The RTL feeds a hardened block's scan_in straight from the top's scan_in
# port, while layout threads the top's own flops in front of it. Each such
# pin goes back onto its chain's port. This hides nothing, because a block
# ignores scan_in while scan_en is low, as its own check shows.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {scan_in*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set port_net [chain_port_net $iterm]
        $iterm disconnect
        $iterm connect $port_net
        incr moved
    }
}
puts "equivalence: $moved block scan_in pins moved onto their chain ports"

set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "equivalence: $removed scan_out ports removed"

set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $inputs/net.v
