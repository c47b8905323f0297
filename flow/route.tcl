# dde detailed route

source [file join [file dirname [info script]] common.tcl]

load_stage 6_grt
set ::clock_tree_built 1
read_constraints $flow_clk_pix_period
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set report_dir $build_dir/reports
file mkdir $report_dir

# Route on the global routes' guides, curing antennas on the way
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

save_stage 7_route
