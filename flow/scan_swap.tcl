# dde scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    puts stderr "scan_swap: port scan_en drives no net"
    exit 1
}

# Replace every flop by its scan twin under the same name, in the same channel group. The scan enable
# goes to scan_en now, and each scan input loops back from the flop's own Q until stitching takes it over.
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} continue
    set twin [$db findMaster [dict get $scan_swap $name]]
    set instance_name [$inst getName]
    set group [$inst getGroup]
    set replacement [odb::dbInst_create $block $twin "${instance_name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set output [[$replacement findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${instance_name}_scan_loop"]
        [$replacement findITerm Q] connect $output
    }
    [$replacement findITerm SCD] connect $output
    [$replacement findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $replacement rename $instance_name
    if {$group ne "NULL"} { $group addInst $replacement }
    dict incr swapped $name
}
dict for {name count} $swapped {
    puts "scan_swap: $count $name to [dict get $scan_swap $name]"
}

# Refuse a register that has no scan twin, clock gates aside
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match sg13g2_sdf* $name] && ![string match sg13g2_*lgcp_* $name]} {
        puts stderr "scan_swap: [$inst getName] ($name) has no scan twin"
        incr plain
    }
}
if {$plain} { exit 1 }

global_connect
save_stage 3_scan
