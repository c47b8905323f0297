# dde power recovery procedures

source [file join [file dirname [info script]] common.tcl]

# Power is judged at the typical corner on the workload's activity, as sign-off judges it
set lp_power_corner typ
set lp_saif_scope dde_tb/dut
set lp_macro_masters $eco_macro_masters
set lp_tie_masters {sg13g2_tiehi sg13g2_tielo}
set lp_skip_masters {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_dlygate*}

# Read a routed database with the slow, typical and fast views, time it at the period given on the
# parasitics extracted from its DEF, and annotate the workload's activity
proc read_lp_start {odb spef_dir saif} {
    global tech_lef cell_lefs corner_libs platform macro_masters
    read_lef -tech $tech_lef
    foreach lef $cell_lefs { read_lef -library $lef }
    define_corners slow typ fast
    dict for {corner libs} $corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach master $macro_masters { read_liberty -corner typ [macro_view $master lib typ] }
    read_db $odb
    set ::clock_tree_built 1
    read_constraints $::eco_clk_pix_period func
    set_propagated_clock [all_clocks]
    read_corner_parasitics $spef_dir
    read_spef -corner typ $spef_dir/nominal.spef
    read_lp_activity $saif
}

# Annotate the activity of a simulation's SAIF and fail when it leaves nets of the design out
proc read_lp_activity {saif} {
    if {![file exists $saif]} {
        puts stderr "lp: activity file $saif is missing"
        exit 1
    }
    read_saif -scope $::lp_saif_scope $saif
    set left 0
    set counted 0
    foreach inst [get_cells *] {
        if {[get_property $inst is_hierarchical]} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$pin net] eq "NULL"} continue
            incr counted
            if {[lindex [get_property $pin activity] 2] ni {saif clock}} { incr left }
        }
    }
    set share [expr {$counted ? 100.0 * $left / $counted : 100.0}]
    puts [format "lp: activity of %s on %d of %d driver pins (%.2f%% left to propagation)" \
        [file tail $saif] [expr {$counted - $left}] $counted $share]
    if {$share > 1.0} {
        puts stderr "lp: FAIL the activity file names too few of the design's nets"
        exit 1
    }
}

# Report a step of the round and its time
set step_start [clock seconds]
set step_times {}
proc step_done_lp {name} {
    global step_start step_times
    set now [clock seconds]
    puts "lp: $name done in [expr {$now - $step_start}] s"
    lappend step_times "time_[string map {" " _} $name]" "[expr {$now - $step_start}] s"
    set step_start $now
}

# Add to a sum held in a dictionary
proc add_to {dictionary key value} {
    upvar $dictionary sums
    if {[dict exists $sums $key]} { set value [expr {[dict get $sums $key] + $value}] }
    dict set sums $key $value
}

# Give the group that an instance's power is counted under
proc power_group {inst clock_cells} {
    set master [[$inst getMaster] getName]
    if {$master in $::lp_macro_masters} { return macros }
    if {[dict exists $clock_cells [$inst getName]]} { return "clock tree" }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell ne "" && [get_property [get_lib_cells -of_objects $cell] is_sequential]} { return "flip-flops" }
    return combinational
}

# Give a combinational master's family and drive strength
proc master_family {master} {
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family drive]} { return [list $family $drive] }
    return [list $master none]
}

# Write the power of each group, and of the combinational cells by family and by drive strength
# A table of instance powers (instance, cell, internal, switching, leakage, total in W), such as sign-off's,
# can stand in for the router's own figures.
proc report_lp_power {output label {table ""}} {
    set scene [sta::find_scene $::lp_power_corner]
    lassign [clock_network] clock_list
    set clock_cells [dict create]
    foreach inst $clock_list { dict set clock_cells [$inst getName] 1 }
    set groups [dict create]
    set families [dict create]
    set drives [dict create]
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {$table ne ""} {
            set name [string map {\\ {}} [$inst getName]]
            if {![dict exists $table $name]} continue
            set power [dict get $table $name]
        } else {
            set cell [get_cells -quiet [$inst getName]]
            if {$cell eq ""} continue
            lassign [sta::instance_power $cell $scene] internal switching leakage power
        }
        set total [expr {$total + $power}]
        set group [power_group $inst $clock_cells]
        add_to groups $group $power
        if {$group ne "combinational"} continue
        lassign [master_family [[$inst getMaster] getName]] family drive
        add_to families $family $power
        add_to drives $drive $power
    }
    puts $output "Power $label, $::lp_power_corner corner, workload activity\n"
    puts $output [format "%-24s %10s %7s" group mW share]
    foreach group {"clock tree" macros flip-flops combinational} {
        set power [expr {[dict exists $groups $group] ? [dict get $groups $group] : 0.0}]
        puts $output [format "%-24s %10.3f %6.2f%%" $group [expr {$power * 1e3}] [expr {100 * $power / $total}]]
    }
    puts $output [format "%-24s %10.3f" total [expr {$total * 1e3}]]
    set combinational [dict get $groups combinational]
    puts $output "\nCombinational cells by drive strength\n"
    puts $output [format "%-24s %10s %7s" drive mW share]
    foreach drive [lsort -dictionary [dict keys $drives]] {
        set power [dict get $drives $drive]
        puts $output [format "%-24s %10.3f %6.2f%%" $drive [expr {$power * 1e3}] [expr {100 * $power / $combinational}]]
    }
    puts $output "\nCombinational cells by family, highest first\n"
    puts $output [format "%-24s %10s %7s" family mW share]
    foreach entry [lsort -real -decreasing -index 1 [lmap {family power} $families { list $family $power }]] {
        lassign $entry family power
        puts $output [format "%-24s %10.3f %6.2f%%" $family [expr {$power * 1e3}] [expr {100 * $power / $combinational}]]
    }
    puts "lp: $label power [format %.3f [expr {$total * 1e3}]] mW"
    return $total
}
