# dde placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan
read_constraints $flow_clk_pix_period
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Report the utilization that placement starts from
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "place: utilization at the start %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Keep buffers off the nets between synchronizer stages
# The timing repair inside global placement can cut a long one, which eats the resolution time and hides
# the second stage from the scan stitch.
set synchronizer_nets {}
foreach inst [$block getInsts] {
    if {![is_first_stage $inst] || [$inst findITerm Q] eq "NULL"} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} { lappend synchronizer_nets $net }
}
foreach net $synchronizer_nets { $net setDoNotTouch 1 }

global_placement -timing_driven -density $place_density

# Stitch the scan chains by the global placement, then let repair buffer them and the scan enable
# The stitch moves scan inputs on the synchronizer nets, so their hold is lifted meanwhile.
foreach net $synchronizer_nets { $net setDoNotTouch 0 }
source [file join [file dirname [info script]] scan_stitch.tcl]
foreach net $synchronizer_nets { $net setDoNotTouch 1 }

# Put a buffer on every port, also where the logic stands next to its pin
buffer_ports -inputs -outputs

# Hold the buffers of some ports in the fenced group of the logic that they serve
foreach {pattern group_name} $port_buffer_groups {
    set group [$block findGroup $group_name]
    set members 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            $group addInst [$iterm getInst]
            incr members
        }
    }
    puts "place: $members buffers of ports $pattern join $group_name"
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage 4_place
