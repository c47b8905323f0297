# dde global route

source [file join [file dirname [info script]] common.tcl]

load_stage 5_cts
set ::clock_tree_built 1
read_constraints $flow_clk_pix_period
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir $build_dir/reports
file mkdir $report_dir

# Route, then repair on the routes' parasitics and route the changes again
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
global_route -congestion_report_file $report_dir/grt_congestion.rpt

# Protect gates against long wires, then fill the rows before detailed routing
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
filler_placement $filler_cells
global_connect
global_route -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

save_stage 6_grt
