# Worst register paths at the ECO period

source flow/common.tcl
load_stage 7_route
set ::clock_tree_built 1
read_constraints $eco_clk_pix_period func
set_propagated_clock [all_clocks]
read_corner_parasitics $build_dir/parasitics

# List the ten worst ends by register, with logic, buffer and wire time, in ps and um
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
report_failing_paths -format tsv -slack_max 1000 -max_count $count -scene slow -file $build_dir/reports/worst_paths_6p176.tsv
puts "worst_paths: worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns at $eco_clk_pix_period ns"

# Report the arbiter's worst path
report_checks -path_delay max -scenes slow -through [get_pins u_arbiter.g_lane*out14_q*/D] -fields {cap slew} -digits 3 \
    > $build_dir/reports/worst_arbiter_6p176.rpt
