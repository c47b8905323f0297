# dde timing ECO round

source [file join [file dirname [info script]] common.tcl]

set start $::env(ECO_START)
set start_parasitics [expr {[info exists ::env(ECO_START_PARASITICS)] ? $::env(ECO_START_PARASITICS) : "[file dirname $start]/parasitics"}]
set round_dir $::env(ECO_ROUND_DIR)
set report_dir $round_dir/reports
file mkdir $report_dir
set step_start [clock seconds]
set step_times {}

# Report the step and its time
proc step_done {name} {
    global step_start step_times
    set now [clock seconds]
    puts "eco: $name done in [expr {$now - $step_start}] s"
    lappend step_times "time_[string map {" " _} $name]" "[expr {$now - $step_start}] s"
    set step_start $now
}

# Read the routed start and time it as sign-off does
read_eco_start $start $start_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
step_done read

# Record the failing paths that the round targets
set before [report_eco_timing $report_dir before]
set targets [open $report_dir/targets.rpt w]
puts $targets "Endpoints that miss setup (slow corner) or hold (fast corner) at $eco_clk_pix_period ns before [file tail $round_dir]\n"
puts $targets [format "%-5s %8s  %s" check "slack ns" endpoint]
foreach {side scene check} {max slow setup min fast hold} {
    foreach path_end [worst_paths $side $scene 1000000 0] {
        puts $targets [format "%-5s %8.3f  %s" $check [expr {[$path_end slack] * 1e9}] [get_full_name [get_property $path_end endpoint]]]
    }
}
close $targets
step_done "timing before"

# Keep the frozen set as it is
set frozen [freeze_base]

# Repair setup, then hold, by sizing, buffering and copies of drivers alone
remove_fillers
set snapshot [placement_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_vt_swap
step_done "setup repair"

# Buffer the long wires of weak drivers on paths that still miss, then size again
# Setup repair can leave a drive-1 cell that has no stronger size, such as xnor2, on a long net.
if {[buffer_late_wires]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_vt_swap
    step_done "late wire buffers"
}
if {[llength [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_margin]]} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap {*}$eco_hold_repair_options
    step_done "hold repair"
}

# Legalize the changed cells alone and clear the wires of their nets
set changed [changed_instances $snapshot]
place_changed $changed
set changed [changed_instances $snapshot]
destroy_wires $changed
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
step_done "placement and global route"

# Route the changes, curing antennas
route_eco $report_dir
step_done "detailed route"
for {set attempt 1} {$attempt < $eco_route_attempts && [check_antennas -report_file $report_dir/antenna.rpt]} {incr attempt} {
    set antenna_snapshot [placement_snapshot]
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    place_changed [changed_instances $antenna_snapshot]
    route_eco $report_dir
    step_done "antenna repair $attempt"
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
step_done write

# Record the round
set summary [open $report_dir/round.rpt w]
dict for {key value} $before {
    puts $summary [format "%-32s %s" ${key}_before $value]
}
foreach {key value} [list changed_cells [llength $changed] router_violations [router_violations $report_dir/route_drc.rpt] \
    antenna_violations $antennas unrouted_nets [unrouted_nets] {*}$step_times] {
    puts $summary [format "%-32s %s" $key $value]
    puts "eco: $key $value"
}
close $summary
