# dde ECO procedures

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. tools eco_options.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Period of clk_pix that the revision is repaired for
if {[info exists ::env(ECO_PERIOD)]} { set eco_clk_pix_period $::env(ECO_PERIOD) }

# ECO settings
# The round times untouched nets on sign-off's parasitics but new and resized ones on estimates, and the
# router may take a slightly different way round a resized cell, so setup repair keeps 0.1 ns in hand.
set eco_setup_margin 0.1
set eco_hold_margin 0.03
set eco_route_attempts 3
set eco_report_paths 10
set eco_wire_net_loads 4
set eco_class_window 1.0
set eco_macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}
# A drive-1 cell on a missing path that drives more wire than this (pF) gets a buffer beside it
set eco_late_wire_cap 0.02
set eco_late_wire_buffer sg13g2_buf_4

# Read a routed database and time it at the ECO period on the parasitics extracted from its DEF
proc read_eco_start {odb spef_dir} {
    read_views
    read_db $odb
    set ::clock_tree_built 1
    read_constraints $::eco_clk_pix_period func
    set_propagated_clock [all_clocks]
    read_corner_parasitics $spef_dir
}

# Give the share of a path's delay, from its start pin on, that its wires cause: the net delays and the part
# of each driver's delay that the wire's capacitance makes
proc wire_share {path_end scene} {
    set corner [sta::find_scene $scene]
    set points [get_property $path_end points]
    set total [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
    if {$total <= 0} { return 0.0 }
    set wire 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set delay [expr {[$point arrival] - [$previous arrival]}]
        if {[$pin is_driver]} {
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                set wire_cap [$net wire_capacitance $corner max]
                set pin_cap [$net pin_capacitance $corner max]
                if {$wire_cap + $pin_cap > 0} {
                    set wire [expr {$wire + $delay * $wire_cap / ($wire_cap + $pin_cap)}]
                }
            }
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $point
    }
    expr {$wire / $total}
}

# Give the worst paths of one side at one corner, one an endpoint, worst first
proc worst_paths {side scene count {slack_max ""}} {
    set options [list -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1]
    if {$slack_max ne ""} { lappend options -slack_max $slack_max }
    set ends [lsort -real -index 0 [lmap path_end [find_timing_paths {*}$options] { list [$path_end slack] $path_end }]]
    lmap entry [lrange $ends 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# Give a path's class by its start and end: ports, the SRAM read with its read-data nets, the SRAM inputs,
# the weight nets from the coefficient unit to the lanes' weight registers, the arbiter, the lanes'
# products and sums, and the rest
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    foreach pin [list $start $end] {
        if {[$pin is_top_level_port]} { return ports }
    }
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[[[$start instance] liberty_cell] name] in $::eco_macro_masters} { return "SRAM read" }
    if {[[[$end instance] liberty_cell] name] in $::eco_macro_masters} { return "SRAM inputs" }
    if {[string match {*.u_lane.weights_q*} $end_name]} { return "weight nets" }
    if {[string match {u_arbiter.*} $start_name] || [string match {u_arbiter.*} $end_name]} { return arbiter }
    if {[string match {*.u_lane.*} $end_name]} { return "lane products and sums" }
    return other
}

# Write the setup figures of each path class at the slow corner: worst slack among the endpoints within
# the window, total negative slack, failing endpoints and the instances on their worst paths
proc report_path_classes {output} {
    global eco_class_window
    set classes {ports "SRAM read" "SRAM inputs" "weight nets" arbiter "lane products and sums" other}
    foreach class $classes {
        dict set worst $class ""
        dict set tns $class 0.0
        dict set failing $class 0
        dict set instances $class [dict create]
    }
    foreach path_end [worst_paths max slow 1000000 $eco_class_window] {
        set class [path_class $path_end]
        set slack [$path_end slack]
        if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} { dict set worst $class $slack }
        if {$slack >= 0} continue
        dict set tns $class [expr {[dict get $tns $class] + $slack}]
        dict incr failing $class
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} { dict set instances $class [get_full_name [$pin instance]] 1 }
        }
    }
    puts $output "\nSetup by path class, slow corner, endpoints within $eco_class_window ns of failing\n"
    puts $output [format "%-24s %9s %9s %9s %9s" class "worst ns" "tns ns" endpoints instances]
    foreach class $classes {
        set slack [dict get $worst $class]
        set shown [expr {$slack eq "" ? "above" : [format %.3f [expr {$slack * 1e9}]]}]
        puts $output [format "%-24s %9s %9.3f %9d %9d" $class $shown [expr {[dict get $tns $class] * 1e9}] \
            [dict get $failing $class] [dict size [dict get $instances $class]]]
    }
}

# Write the failing paths of setup at the slow corner and hold at the fast one, and give their figures
proc report_eco_timing {report_dir label} {
    global eco_report_paths eco_wire_net_loads
    file mkdir $report_dir
    set figures [dict create]
    set corner [sta::find_scene slow]

    # Count failing setup endpoints, the instances on their worst paths, and the nets of several loads there
    # whose wire outweighs their pins, which a topology built for the sinks' required times could serve
    set instances [dict create]
    set wire_nets [dict create]
    set tns 0.0
    set failing [worst_paths max slow 1000000 0]
    foreach path_end $failing {
        set tns [expr {$tns + [$path_end slack]}]
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} { dict set instances [get_full_name [$pin instance]] 1 }
        }
        foreach point [get_property $path_end points] {
            set pin [$point pin]
            if {![$pin is_driver]} continue
            set net [$pin net]
            set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
            if {$loads >= $eco_wire_net_loads && [$net wire_capacitance $corner max] > [$net pin_capacitance $corner max]} {
                dict set wire_nets [get_full_name $net] $loads
            }
        }
    }
    set worst [lindex [worst_paths max slow 1] 0]
    dict set figures setup_worst [format %.3f [expr {[$worst slack] * 1e9}]]
    dict set figures setup_tns [format %.3f [expr {$tns * 1e9}]]
    dict set figures setup_failing_endpoints [llength $failing]
    dict set figures setup_failing_instances [dict size $instances]
    dict set figures setup_failing_wire_nets [dict size $wire_nets]

    # Count failing hold endpoints
    set hold_tns 0.0
    set hold_failing [worst_paths min fast 1000000 0]
    foreach path_end $hold_failing {
        set hold_tns [expr {$hold_tns + [$path_end slack]}]
    }
    set worst [lindex [worst_paths min fast 1] 0]
    dict set figures hold_worst [format %.3f [expr {[$worst slack] * 1e9}]]
    dict set figures hold_tns [format %.3f [expr {$hold_tns * 1e9}]]
    dict set figures hold_failing_endpoints [llength $hold_failing]

    # Write the figures and the worst paths with their wire share
    set output [open $report_dir/timing_$label.rpt w]
    puts $output "Timing of dde ($label) at clk_pix $::eco_clk_pix_period ns, func mode, sign-off's parasitics\n"
    dict for {key value} $figures {
        puts $output [format "%-26s %s" $key $value]
        puts "eco: $label $key $value"
    }
    foreach {side scene title} {max slow "setup paths, slow corner" min fast "hold paths, fast corner"} {
        puts $output "\nWorst $eco_report_paths $title\n"
        puts $output [format "%9s %6s %6s  %s" "slack ns" "wire %" stages "startpoint -> endpoint"]
        foreach path_end [worst_paths $side $scene $eco_report_paths] {
            set stages [expr {[llength [get_property $path_end points]] / 2}]
            puts $output [format "%9.3f %6.1f %6d  %s -> %s" [expr {[$path_end slack] * 1e9}] \
                [expr {100 * [wire_share $path_end $scene]}] $stages \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
    report_path_classes $output
    if {[dict size $wire_nets]} {
        puts $output "\nNets of several loads on failing setup paths whose wire outweighs their pins\n"
        puts $output [format "%6s  %s" loads net]
        dict for {name loads} $wire_nets { puts $output [format "%6d  %s" $loads $name] }
    }
    close $output

    # Write the worst paths in full
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout net} -digits 3 \
        > $report_dir/setup_$label.rpt
    report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout net} -digits 3 \
        > $report_dir/hold_$label.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$label.rpt
    return $figures
}

# Give the instances and nets of the clock trees, from each clock's source port to the register and macro
# clock pins, clock gates and the antenna diodes on clock nets included
proc clock_network {} {
    set block [ord::get_db_block]
    set register_masters [dict create]
    foreach cell [all_registers -cells] { dict set register_masters [get_property $cell ref_name] 1 }
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend nets [$port getNet] }
        }
    }
    set cells [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $register_masters [[$inst getMaster] getName]] || [dict exists $cells $name]} continue
            dict set cells $name $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    list [dict values $cells] [dict values $seen]
}

# Mark what the base froze as untouchable: registers, macros and the clock trees. The repairs move cells
# under dont_touch too, so the placed ones are locked as well; give back the list of those.
proc freeze_base {} {
    lassign [clock_network] clock_cells clock_nets
    set registers [all_registers -cells]
    set_dont_touch $registers
    foreach inst $clock_cells { $inst setDoNotTouch 1 }
    foreach net $clock_nets { $net setDoNotTouch 1 }
    set block [ord::get_db_block]
    set locked {}
    foreach inst [concat $clock_cells [lmap cell $registers { $block findInst [get_full_name $cell] }]] {
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco: kept [llength $registers] registers and macros, [llength $clock_cells] clock tree cells and\
        [llength $clock_nets] clock nets as they are, [llength $locked] of them locked in place"
    return $locked
}

# Give each instance's master, place and orientation
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Put a buffer beside each drive-1 cell that drives a long wire on a path that misses setup, and give the count
proc buffer_late_wires {} {
    set corner [sta::find_scene slow]
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach path_end [worst_paths max slow 1000 0] {
        foreach point [get_property $path_end points] {
            set pin [$point pin]
            if {![$pin is_driver] || [$pin is_top_level_port]} continue
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} continue
            if {1e12 * [$net wire_capacitance $corner max] < $::eco_late_wire_cap} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {![string match *_1 [[$inst getMaster] getName]]} continue
            dict set drivers [get_full_name $net] $inst
        }
    }
    dict for {net inst} $drivers {
        set box [$inst getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        insert_buffer -buffer_cell $::eco_late_wire_buffer -net [get_nets $net] -location $location \
            -buffer_name eco_wire_buffer -net_name eco_wire
        puts "eco: buffered $net of [$inst getName] ([[$inst getMaster] getName])"
    }
    dict size $drivers
}

# Give the instances that are new, resized or moved since a snapshot
proc changed_instances {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} { lappend changed $inst }
    }
    return $changed
}

# Legalize only the given instances: lock every other placed one, place, and give each its status back
proc place_changed {changed} {
    set movable [dict create]
    foreach inst $changed { dict set movable [$inst getName] 1 }
    set restore {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED}} continue
        $inst setPlacementStatus LOCKED
        lappend restore $inst
    }
    detailed_placement
    foreach inst $restore { $inst setPlacementStatus PLACED }
    puts "eco: placed [dict size $movable] changed cells, [llength $restore] others held"
}

# Remove the wires of every signal net on the given instances, so that the router draws them anew
proc destroy_wires {instances} {
    set nets [dict create]
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: removed the wires of $destroyed nets on [llength $instances] changed cells"
    return [dict values $nets]
}

# Route in detail. The router can stop on a pin it finds no way into, also on a net that the round did not
# touch (DRT-1231), so the wires of the nets that its message names are removed and the route is run again.
proc route_eco {report_dir} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1} message]} { return }
        if {$attempt >= $::eco_route_attempts} { error $message }
        set nets [dict create]
        foreach word [regsub -all {[(){}'",]} $message " "] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [string first / $word] > 0} {
                set inst [$block findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
                if {$inst ne "NULL"} {
                    destroy_wires [list $inst]
                    dict set nets $word 1
                }
                continue
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set nets $word 1
            }
        }
        if {![dict size $nets]} { error $message }
        puts "eco: detailed route stopped ($message), routing [dict size $nets] named nets again"
    }
}

# Count the signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    return $unrouted
}

# Count the violations in a router report
proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
