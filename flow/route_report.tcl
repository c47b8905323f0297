# dde routed reports

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] unconstrained.tcl]

load_stage 7_route
set block [ord::get_db_block]
set report_dir [expr {[info exists ::env(ROUTE_REPORT_DIR)] ? $::env(ROUTE_REPORT_DIR) : "$build_dir/reports"}]
file mkdir $report_dir
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set summary [open $report_dir/route_summary$suffix.rpt w]

# Write one figure to the summary and the log
proc note {key value {text ""}} {
    global summary suffix
    puts $summary [format "%-28s %s" $key$suffix $value]
    puts "route_report: $key$suffix $value $text"
}

# Read the constraints, counting those that match nothing
set ::clock_tree_built 1
set unmatched 0
proc count_unmatched {command args} {
    global unmatched
    set objects [uplevel 1 [list ::$command {*}$args]]
    if {![llength $objects] && ![string match *-quiet* $args]} {
        incr unmatched
        puts "route_report: $command $args matches nothing"
    }
    return $objects
}
rename get_ports ::sdc_get_ports
rename get_pins ::sdc_get_pins
rename get_cells ::sdc_get_cells
rename get_nets ::sdc_get_nets
rename get_clocks ::sdc_get_clocks
proc get_ports {args} { count_unmatched sdc_get_ports {*}$args }
proc get_pins {args} { count_unmatched sdc_get_pins {*}$args }
proc get_cells {args} { count_unmatched sdc_get_cells {*}$args }
proc get_nets {args} { count_unmatched sdc_get_nets {*}$args }
proc get_clocks {args} { count_unmatched sdc_get_clocks {*}$args }
read_constraints $flow_clk_pix_period $mode
# Add the constraints of a self-test
if {[info exists ::env(ROUTE_REPORT_SDC)]} {
    read_sdc $::env(ROUTE_REPORT_SDC)
}
foreach name {ports pins cells nets clocks} {
    rename get_$name {}
    rename sdc_get_$name get_$name
}
set_propagated_clock [all_clocks]
note sdc_unmatched $unmatched

# Time on the routed wires as sign-off extracts them
read_corner_parasitics $build_dir/parasitics

# Count endpoints that no constraint reaches
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
puts $text
if {[catch {unconstrained_count $text} unconstrained]} {
    puts stderr "route_report: $unconstrained"
    exit 1
}
note unconstrained_endpoints $unconstrained

# Time setup at the slow corner and hold at the fast one, at the base period
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/route_setup$suffix.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/route_hold$suffix.rpt
note setup_wns [format %.3f [expr {min(0, [sta::worst_slack_cmd max]) * 1e9}]] ns
note setup_tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns
note setup_worst [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns
note hold_wns [format %.3f [expr {min(0, [sta::worst_slack_cmd min]) * 1e9}]] ns
note hold_worst [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns
note hold_tns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]] ns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical$suffix.rpt
if {$mode ne "func"} {
    close $summary
    exit 0
}

# Time setup at the ECO period and count the instances on its failing paths
create_clock -name clk_pix -period $eco_clk_pix_period [get_ports clk_pix]
set_propagated_clock [all_clocks]
report_checks -path_delay max -scenes slow -group_path_count 5 > $report_dir/route_setup_6p176.rpt
note setup_wns_6p176 [format %.3f [expr {min(0, [sta::worst_slack_cmd max]) * 1e9}]] ns
note setup_tns_6p176 [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns
note setup_worst_6p176 [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns
set failing [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr endpoints
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        dict set failing [get_full_name [$pin instance]] 1
    }
}
set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} { incr instances }
}
note failing_endpoints_6p176 $endpoints
note failing_instances_6p176 [dict size $failing]
note failing_share_6p176 [format %.2f [expr {100.0 * [dict size $failing] / $instances}]] %
note instances $instances
create_clock -name clk_pix -period $flow_clk_pix_period [get_ports clk_pix]
set_propagated_clock [all_clocks]

# Check that every macro is placed on the grid inside the core, fixed and clear of the others
set macros [find_instances $macro_masters *]
set core [$block getCoreArea]
set grid [um [[ord::get_db_tech] getManufacturingGrid]]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set ok [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getLocation] x y
    if {$x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid]} { set ok 0 }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set ok 0 }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { set ok 0 }
    }
    if {!$ok} {
        incr illegal
        puts "route_report: macro [$inst getName] is illegal"
    }
}
note illegal_macros $illegal
note macros [llength $macros]

# Count supply pins off their net, and grid faults
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { incr open_supplies }
    }
}
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
        incr open_supplies
        puts "route_report: grid of $name: $message"
    }
}
note unconnected_supplies $open_supplies

# Count signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} { puts "route_report: net [$net getName] is not routed" }
    }
}
note unrouted_nets $unrouted

# Count the router's violations, and antennas by the technology LEF's rules
set violations 0
set handle [open $build_dir/reports/route_drc.rpt r]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $handle
note router_violations $violations
set antennas [ant::antenna_violation_count]
note antenna_violations $antennas

# Give the utilization of the routed design, fillers aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
note cell_area [format %.0f $cell_area] um2
note utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] %

# Write the netlist without fillers
write_verilog -remove_cells $filler_cells $build_dir/7_route.v
close $summary
