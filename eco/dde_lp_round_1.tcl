# dde_lp power recovery, round 1

source [file join [file dirname [info script]] lp.tcl]

set start $::env(ECO_START)
set start_parasitics $::env(ECO_START_PARASITICS)
set saif $::env(LP_ACTIVITY)
set round_dir $::env(ECO_ROUND_DIR)
set report_dir $round_dir/reports
file mkdir $report_dir

# Round settings
# Cells are chosen by the power that they save on the workload per cell touched. A downsized cell must
# leave every path through it 0.2 ns of setup slack at the slow corner, because the round times untouched
# wires on extracted parasitics but the router may take a new way into a changed pin.
set lp_setup_margin 0.2
set lp_base_instances 122521
set lp_max_touched [expr {int(0.04 * $lp_base_instances)}]
set lp_batch 250
set lp_least_saving 1e-8

# A downsized cell must also keep its output slew at the slow corner under 0.35 ns, where nine in ten of
# the base's outputs stay under 0.24 ns. A weak driver on a long net makes the delay follow the wire that
# the router draws again: an inverter taken to size 1 on a 0.19 pF net lost 0.7 ns once its net was routed
# again and gained 25% more capacitance.
set lp_max_slew 0.35
set lp_unbuffer_allowance 0.2

# Read the routed base with the workload's activity
read_lp_start $start $start_parasitics $saif
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "lp: activity from $saif, the workload of sign-off's power check at $eco_clk_pix_period ns"

# Record power and timing before the round
set output [open $report_dir/power_before.rpt w]
set power_before [report_lp_power $output before]
close $output
set before [report_eco_timing $report_dir before]
set frozen [freeze_base]
set scene [sta::find_scene $lp_power_corner]

# Give the smaller masters of a cell's family that the layout may use, largest first
proc smaller_masters {master} {
    lassign [master_family $master] family drive
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> size]} continue
        if {$size >= $drive} continue
        set banned 0
        foreach pattern $::layout_dont_use { if {[string match $pattern $name]} { set banned 1 } }
        if {!$banned} { lappend sizes [list $size $name] }
    }
    lmap entry [lsort -integer -decreasing -unique -index 0 $sizes] { lindex $entry 1 }
}

# Give the instances whose power a resize of this one changes: itself, the drivers of its inputs, and its loads
proc power_neighbours {cell} {
    set neighbours [dict create [get_full_name $cell] $cell]
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach other [get_pins -quiet -of_objects $net] {
            set inst [get_cells -quiet -of_objects $other]
            if {$inst ne ""} { dict set neighbours [get_full_name $inst] $inst }
        }
    }
    dict values $neighbours
}

proc neighbours_power {cells} {
    set total 0.0
    foreach cell $cells { set total [expr {$total + [lindex [sta::instance_power $cell $::scene] 3]}] }
    return $total
}

# Give the worst setup slack at the slow corner through any pin of a cell
proc cell_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Give the worst slew at the slow corner on a cell's outputs
proc output_slew {cell} {
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Give the cells that drive a pin that breaks a slew, capacitance or fanout limit
proc electrical_drivers {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set drivers [dict create]
    foreach word [regexp -all -inline {\S+/\S+} $text] {
        set pin [get_pins -quiet $word]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    dict keys $drivers
}

# Tell whether a cell drives a macro pin. The macros' inputs allow 0.595 ns of slew at the slow corner, a
# quarter of the cells' limit, and a smaller driver broke it on two data pins once the nets were routed again.
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] getName] in $::lp_macro_masters} { return 1 }
        }
    }
    return 0
}

# The base's own limit misses are the macros' read-data pins against the macro's small output load limit,
# which no change of the round can reach, so only new ones count
set over_base [electrical_drivers $report_dir/electrical_base.rpt]
puts "lp: [llength $over_base] cells drive a pin over a limit in the base: [lsort $over_base]"

# Find the candidates outside the frozen set: combinational cells with a smaller size in their family,
# and the buffers that repairs added inside the block
lassign [clock_network] clock_list
set clock_cells [dict create]
foreach inst $clock_list { dict set clock_cells [$inst getName] 1 }
set candidates {}
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    if {$master in $lp_macro_masters || $master in $lp_tie_masters} continue
    if {[regexp {^hold[0-9]} [$inst getName]]} continue
    set skip 0
    foreach pattern $lp_skip_masters { if {[string match $pattern $master]} { set skip 1 } }
    if {$skip} continue
    set cell [get_cells [$inst getName]]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
    if {[drives_macro $inst]} continue
    set smaller [smaller_masters $master]
    if {[llength $smaller]} { lappend candidates [list $cell $master $smaller] }
    if {[string match sg13g2_buf_* $master] && ![regexp {^(input|output)[0-9]} [$inst getName]]} {
        lappend buffers $cell
    }
}
puts "lp: [llength $candidates] combinational cells have a smaller size, [llength $buffers] repair buffers"

# Rank the candidates by the power that each saves at its smallest size, every neighbour counted
set ranked {}
foreach entry $candidates {
    lassign $entry cell master smaller
    set neighbours [power_neighbours $cell]
    set old [neighbours_power $neighbours]
    set slack [cell_slack $cell]
    replace_cell $cell [lindex $smaller end]
    set saving [expr {$old - [neighbours_power $neighbours]}]
    replace_cell $cell $master
    lappend ranked [list $saving $cell $master $smaller $slack]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
step_done_lp "ranking of the downsizing"

# Rank the buffers by the power that their removal saves: their own internal power and the switching of
# their input pin. The switching of their output net stays with the driver that takes it over.
# The activity of every input is read first, since a power figure asked between two activities costs a
# second of set-up each time.
set volts 1.2
set densities {}
foreach cell $buffers {
    lappend densities [lindex [get_property [get_pins -of_objects $cell -filter "direction == input"] activity] 0]
}
set unbuffer_ranked {}
foreach cell $buffers density $densities {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set input_cap [get_property [lindex [get_lib_pins */[get_property $cell ref_name]/[get_property $input lib_pin_name]] 0] capacitance]
    set internal [lindex [sta::instance_power $cell $scene] 0]
    set saving [expr {$internal + 0.5 * $input_cap * 1e-12 * $volts * $volts * $density}]
    lappend unbuffer_ranked [list $saving $cell [cell_slack $cell]]
}
set unbuffer_ranked [lsort -real -decreasing -index 0 $unbuffer_ranked]
step_done_lp "ranking of the buffers"

# Write the budget: the estimated saving of the best candidates of each kind
set budget [open $report_dir/budget.rpt w]
puts $budget "Estimated saving from the workload's activity, $lp_power_corner corner, before any change\n"
puts $budget [format "%-44s %8s %10s" "best candidates" cells "saving mW"]
foreach {kind list} [list "downsized to the smallest size" $ranked "repair buffers removed" $unbuffer_ranked] {
    foreach count [list 500 1000 2000 $lp_max_touched] {
        set sum 0.0
        set taken 0
        foreach entry [lrange $list 0 [expr {$count - 1}]] {
            set sum [expr {$sum + max(0.0, [lindex $entry 0])}]
            incr taken
        }
        puts $budget [format "%-44s %8d %10.3f" "$count $kind" $taken [expr {$sum * 1e3}]]
        puts "lp: budget $count $kind: $taken cells, [format %.3f [expr {$sum * 1e3}]] mW"
    }
}
set top_power {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $clock_cells [$inst getName]]} continue
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq "" || [power_group $inst $clock_cells] ne "combinational"} continue
    lappend top_power [lindex [sta::instance_power $cell $scene] 3]
}
set top_power [lsort -real -decreasing $top_power]
set bound 0.0
foreach power [lrange $top_power 0 [expr {$lp_max_touched - 1}]] { set bound [expr {$bound + $power}] }
puts $budget [format "\n%-44s %8d %10.3f" "all power of the highest-power cells" $lp_max_touched [expr {$bound * 1e3}]]
close $budget
step_done_lp budget

# Choose the cells of the method. The round downsizes. The other methods are the attempts that it was
# weighed against: buffer removal, both by saving per cell touched, and the router's own power recovery,
# which spends slack without regard to activity.
set method [expr {[info exists ::env(LP_METHOD)] ? $::env(LP_METHOD) : "downsize"}]
set downsize_queue {}
set unbuffer_queue {}
if {$method in {downsize combined}} {
    foreach entry $ranked {
        if {[lindex $entry 0] >= $lp_least_saving && [lindex $entry 4] >= $lp_setup_margin} { lappend downsize_queue [concat downsize $entry] }
    }
}
if {$method in {unbuffer combined}} {
    set sizable [dict create]
    if {$method eq "combined"} {
        foreach entry $downsize_queue { dict set sizable [get_full_name [lindex $entry 2]] 1 }
    }
    foreach entry $unbuffer_ranked {
        if {[dict exists $sizable [get_full_name [lindex $entry 1]]]} continue
        if {[lindex $entry 0] >= $lp_least_saving && [lindex $entry 2] >= $lp_setup_margin + $lp_unbuffer_allowance} {
            lappend unbuffer_queue [concat unbuffer $entry]
        }
    }
}
set queue [lsort -real -decreasing -index 1 [concat $downsize_queue $unbuffer_queue]]
puts "lp: method $method, [llength $queue] cells queued"

remove_fillers
set snapshot [placement_snapshot]
global_route -start_incremental
set resized [dict create]
set removed {}
if {$method eq "recover"} {
    repair_timing -recover_power 100 -setup_margin $lp_setup_margin -skip_vt_swap
} else {

    # Change the queue in batches, best saving first, and re-time after each batch. A downsized cell whose
    # paths lost the margin, whose output slew is over its bound, or that drives a pin over a limit, goes back
    # one size at a time, up to its first size. Buffer removal ends at the first batch that costs the margin,
    # since it cannot go back.
    while {[llength $queue] && [dict size $resized] + [llength $removed] < $lp_max_touched} {
        set room [expr {$lp_max_touched - [dict size $resized] - [llength $removed]}]
        set batch [lrange $queue 0 [expr {min($lp_batch, $room) - 1}]]
        set queue [lrange $queue [llength $batch] end]
        set take {}
        foreach entry $batch {
            if {[lindex $entry 0] eq "downsize"} {
                lassign $entry kind saving cell master smaller
                replace_cell $cell [lindex $smaller end]
                dict set resized [get_full_name $cell] [list $cell $master $smaller [expr {[llength $smaller] - 1}]]
            } else {
                lappend take [lindex $entry 2]
            }
        }
        if {[llength $take]} {
            set names [lmap cell $take { get_full_name $cell }]
            remove_buffers $take
            set block [ord::get_db_block]
            foreach name $names { if {[$block findInst $name] eq "NULL"} { lappend removed $name } }
        }
        set backed 0
        while {1} {
            set over [electrical_drivers $report_dir/electrical_batch.rpt]
            set steps 0
            dict for {name entry} $resized {
                lassign $entry cell master smaller index
                if {[cell_slack $cell] >= $lp_setup_margin && [output_slew $cell] <= $lp_max_slew && $name ni $over} continue
                incr steps
                incr index -1
                if {$index < 0} {
                    replace_cell $cell $master
                    dict unset resized $name
                } else {
                    replace_cell $cell [lindex $smaller $index]
                    dict set resized $name [list $cell $master $smaller $index]
                }
            }
            incr backed $steps
            if {!$steps} break
        }
        set worst [sta::worst_slack -max]
        if {$worst < $lp_setup_margin && [llength $take]} {
            puts "lp: the buffers removed cost the setup margin, so no more are taken"
            set queue [lmap entry $queue { if {[lindex $entry 0] ne "downsize"} continue; set entry }]
        }
    }
}
step_done_lp $method

# Record the power after the changes, on the base's wires
set output [open $report_dir/power_changed.rpt w]
set power_changed [report_lp_power $output "after $method, base wires"]
close $output
if {[info exists ::env(LP_STOP)] && $::env(LP_STOP) eq "changes"} {
    puts "lp: method $method, [llength [changed_instances $snapshot]] cells changed, [format %.3f [expr {$power_changed * 1e3}]] mW,\
        worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns, stopped before routing"
    exit 0
}

# Check hold at the fast corner and the limits over the design
set hold_worst [sta::worst_slack -min]
puts "lp: worst hold after downsizing [format %.3f $hold_worst] ns"
set over [lmap name [electrical_drivers $report_dir/electrical_downsized.rpt] { if {$name in $over_base} continue; set name }]
if {[llength $over]} {
    puts stderr "lp: FAIL [llength $over] cells drive a pin over its slew, capacitance or fanout limit"
    exit 1
}

# Legalize the changed cells alone and clear the wires of their nets
set changed [changed_instances $snapshot]
place_changed $changed
set changed [changed_instances $snapshot]
destroy_wires $changed
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
step_done_lp "placement and global route"

# Route the changes, curing antennas
route_eco $report_dir
step_done_lp "detailed route"
for {set attempt 1} {$attempt < $eco_route_attempts && [check_antennas -report_file $report_dir/antenna.rpt]} {incr attempt} {
    set antenna_snapshot [placement_snapshot]
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    place_changed [changed_instances $antenna_snapshot]
    route_eco $report_dir
    step_done_lp "antenna repair $attempt"
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

# Fill the rows and connect the supplies
filler_placement $filler_cells
global_connect
foreach inst $frozen { $inst setPlacementStatus PLACED }
check_placement -verbose

# Write the round's database, DEF and netlist
write_db $round_dir/$top.odb
write_def $round_dir/$top.def
write_verilog -remove_cells $filler_cells $round_dir/$top.v
step_done_lp write

# Record the round, with the masters changed
set changes [dict create]
dict for {name entry} $resized {
    lassign $entry cell master smaller index
    dict incr changes "$master -> [lindex $smaller $index]"
}
set output [open $report_dir/resized.rpt w]
puts $output [format "%6s  %s" cells "master change"]
foreach entry [lsort -integer -decreasing -index 1 [lmap {change count} $changes { list $change $count }]] {
    puts $output [format "%6d  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $output
set summary [open $report_dir/round.rpt w]
dict for {key value} $before {
    puts $summary [format "%-32s %s" ${key}_before $value]
}
foreach {key value} [list power_before_mw [format %.3f [expr {$power_before * 1e3}]] candidates [llength $candidates] \
    downsized_cells [dict size $resized] changed_cells [llength $changed] hold_worst_flow_ns [format %.3f $hold_worst] \
    electrical_violations [llength $over] \
    router_violations [router_violations $report_dir/route_drc.rpt] antenna_violations $antennas unrouted_nets [unrouted_nets] \
    {*}$step_times] {
    puts $summary [format "%-32s %s" $key $value]
    puts "lp: $key $value"
}
close $summary
