# dde placed reports

source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/place_summary.rpt w]

# Write one line to the summary and the log
proc note {text} {
    global summary
    puts $summary $text
    puts "place_report: $text"
}

# Time setup at the slow corner and hold at the fast one, at the base and the ECO period
read_constraints $flow_clk_pix_period
estimate_parasitics -placement
foreach period [list $flow_clk_pix_period $eco_clk_pix_period] {
    if {$period != $flow_clk_pix_period} {
        create_clock -name clk_pix -period $period [get_ports clk_pix]
    }
    set tag [string map {. p} $period]
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/setup_$tag.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/hold_$tag.rpt
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    note [format "clk_pix %.3f ns: setup WNS %.3f ns, TNS %.1f ns (slow corner, OCV, uncertainty)" $period [expr {$wns * 1e9}] [expr {$tns * 1e9}]]
}
set whs [sta::worst_slack_cmd min]
note [format "hold WNS %.3f ns (fast corner, ideal clocks)" [expr {$whs * 1e9}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

# Give the cell area over free area of each logic band
dict for {band box} [logic_bands] {
    lassign [band_fill $box] cell_area free_area
    note [format "band %s (%.1f..%.1f um): cells %.0f um2 over free %.0f um2, %.1f%%" $band \
        [lindex $box 1] [lindex $box 3] $cell_area $free_area [expr {100 * $cell_area / $free_area}]]
}

# Route globally once for the overflow, leaving out the clocks that the tree will carry
file delete $report_dir/congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $report_dir/congestion.rpt -verbose
set edges 0
set tracks 0
if {[file exists $report_dir/congestion.rpt]} {
    set handle [open $report_dir/congestion.rpt r]
    foreach line [split [read $handle] \n] {
        if {[regexp {congestion:([0-9]+)} $line -> excess]} {
            incr edges
            incr tracks $excess
        }
    }
    close $handle
}
note "global route overflow $tracks tracks on $edges gcell edges"
close $summary
