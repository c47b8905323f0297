# Scan chain report

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set report_dir $build_dir/reports
file mkdir $report_dir
load_stage $stage
set block [ord::get_db_block]
set die_top [microns [[$block getDieArea] yMax]]

proc place_of {inst} {
    set box [$inst getBBox]
    format "(%.0f, %.0f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace the chains from their scan inputs
puts "scan_chains: tracing $scan_chain_count chains in $stage"
set chains [trace_scan_chains $scan_chain_count]
set report [open $report_dir/scan_chains.rpt w]
puts $report "Scan chains of $top in $stage"
puts $report ""
puts $report [format "%-5s %6s %-8s %6s %-10s  %s" chain flops clock gated end "first flop / last flop"]
set stitched 0
dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    set clocks {}
    set gated 0
    foreach inst $flops {
        lassign [clock_source [$inst findITerm CLK]] port gates
        if {$port ni $clocks} { lappend clocks $port }
        if {$gates} { incr gated }
    }
    incr stitched [llength $flops]
    set end [dict get $entry end]
    if {![llength $flops]} {
        puts $report [format "%-5d %6d %-8s %6s %-10s" $chain 0 - - $end]
        continue
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts $report [format "%-5d %6d %-8s %6d %-10s  %s %s" $chain [llength $flops] [join $clocks ,] $gated $end \
        [$first getName] [place_of $first]]
    puts $report [format "%-46s %s %s" "" [$last getName] [place_of $last]]
}
set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
puts $report ""
puts $report "$stitched of $scan_flops scan flops are on a chain"
close $report
puts "scan_chains: $stitched of $scan_flops scan flops on [dict size $chains] chains, report in $report_dir/scan_chains.rpt"
