# Scan stage: DFFHQN flops become SDFH, with SE on scan_en

source flow/common/setup.tcl
read_db $build_dir/2_floorplan.odb
layout_hook loaded

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# The odb cannot swap to a master with more pins, so each flop is rebuilt
# under a new name, takes over the old flop's nets and group, and is renamed.
# SI stays open until the chains are stitched after global placement.
set swapped 0
foreach flop [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_R$} [[$flop getMaster] getName] -> size]} continue
    set name [$flop getName]
    set group [$flop getGroup]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_R] ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
global_connect

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "scan: $swapped flops swapped to SDFH, $left plain flops left"
if {$left} {
    error "$left flops have no scan twin"
}

write_db $build_dir/3_scan.odb
