# laypnr script: the equivalence check's netlists, and a copy with one gate changed

source tools/equivalence.tcl

# planted fault
# The AND2 nearest an output, searched back from the outputs through data
# pins, becomes an OR2 of the same size and Vt.
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend queue [$bterm getNet] }
}
set seen {}
set victim ""
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[regexp {^AND2(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> variant]} {
        set victim $inst
        break
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend queue [$iterm getNet]
        }
    }
}
if {$victim eq ""} {
    error "equivalence: no AND2 found in the cone of an output"
}
set master [[ord::get_db] findMaster OR2$variant]
if {$master eq "NULL"} {
    error "equivalence: no OR2$variant to swap for [$victim getName]"
}
puts "equivalence: fault planted, [$victim getName] AND2$variant becomes OR2$variant"
$victim swapMaster $master
write_verilog -remove_cells $physical_cells $inputs/fault.v
