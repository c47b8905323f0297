# Clock tree report

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_route"}]
set spec [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "doc/plan.rst"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
file mkdir $report_dir

# Read the figures of the clock tree table in the specification
set limits [dict create]
if {![file exists $spec]} {
    puts "clock_report: FAIL cannot run, $spec is missing"
    exit 1
}
set handle [open $spec r]
set in_table 0
foreach line [split [read $handle] \n] {
    if {[string match "*table:: Clock tree figures*" $line]} { set in_table 1; continue }
    if {!$in_table} continue
    if {[regexp {^\s*(advance|skew|insertion)\s+(clk_\w+)\s+(slow|fast)\s+(\S+)\s+(\S+)\s*$} $line -> figure clock corner least most]} {
        dict set limits "$figure $clock $corner" [list $least $most]
    } elseif {[dict size $limits] && [regexp {^\S} $line]} {
        break
    }
}
close $handle
puts "clock_report: [dict size $limits] figures read from $spec"

# Time the stage with its own parasitics
load_stage $stage
set ::clock_tree_built 1
read_constraints $flow_clk_pix_period func
set_propagated_clock [all_clocks]
if {[string match *route* $stage]} {
    read_corner_parasitics $build_dir/parasitics
} else {
    estimate_parasitics -placement
}

# Measure each clock at each corner: register arrivals, midway between early and late, and the macros' lead
set measured [dict create]
foreach clock {clk_pix clk_reg} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[is_block_pin $pin]} { lappend macros $pin } else { lappend registers $pin }
    }
    foreach corner {slow fast} {
        set times {}
        foreach pin $registers {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set measured "skew $clock $corner" [expr {$high - $low}]
        dict set measured "insertion $clock $corner" $high
        puts [format "clock_report: %s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" \
            $clock $corner [llength $times] $low $high $mean]
        if {[llength $macros]} {
            set sum 0.0
            foreach pin $macros { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
            set macro_mean [expr {$sum / [llength $macros]}]
            dict set measured "advance $clock $corner" [expr {$mean - $macro_mean}]
            puts [format "clock_report: %s %s: %d macro clock pins, mean arrival %.3f ns" $clock $corner [llength $macros] $macro_mean]
        }
    }
}

# Hold every measured figure to its limit; a figure that either side lacks fails
set report [open $report_dir/clock.rpt w]
puts $report "Clock trees of $top in $stage, in ns"
puts $report ""
puts $report [format "%-10s %-8s %-6s %9s %9s %9s  %s" figure clock corner measured least most verdict]
set failures 0
foreach key [lsort -unique [concat [dict keys $limits] [dict keys $measured]]] {
    lassign $key figure clock corner
    set value [expr {[dict exists $measured $key] ? [format %.3f [dict get $measured $key]] : "-"}]
    lassign [expr {[dict exists $limits $key] ? [dict get $limits $key] : {- -}}] least most
    if {$value eq "-" || ![dict exists $limits $key]} {
        set verdict "FAIL missing"
    } elseif {($least ne "-" && $value < $least) || ($most ne "-" && $value > $most)} {
        set verdict FAIL
    } else {
        set verdict pass
    }
    if {[string match FAIL* $verdict]} { incr failures }
    puts $report [format "%-10s %-8s %-6s %9s %9s %9s  %s" $figure $clock $corner $value $least $most $verdict]
    puts "clock_report: $verdict $figure $clock $corner $value (limits $least to $most)"
}
close $report
if {$failures} {
    puts "clock_report: $failures figures failed, report in $report_dir/clock.rpt"
    exit 1
}
puts "clock_report: all figures within the specification, report in $report_dir/clock.rpt"
