# dde_lp power of a routed round

source [file join [file dirname [info script]] lp.tcl]

set round_dir $::env(ECO_ROUND_DIR)

# Time and annotate the round on the parasitics extracted from its DEF
read_lp_start $round_dir/$top.odb $round_dir/parasitics $::env(LP_ACTIVITY)
set output [open $round_dir/reports/power_after.rpt w]
set power [report_lp_power $output "after the round, routed"]
close $output

# Fail on a pin over its slew, capacitance or fanout limit, other than the macros' read-data pins, whose
# output load limit the base misses too
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/reports/electrical_routed.rpt
set handle [open $round_dir/reports/electrical_routed.rpt]
set misses [lmap word [regexp -all -inline {\S+/\S+} [read $handle]] {
    if {[regexp {/A_DOUT\[[0-9]+\]$} $word]} continue
    set word
}]
close $handle

# Add the figures to the round's summary
set summary [open $round_dir/reports/round.rpt a]
puts $summary [format "%-32s %.3f" power_after_mw [expr {$power * 1e3}]]
puts $summary [format "%-32s %d" electrical_violations_after [llength $misses]]
close $summary
if {[llength $misses]} {
    puts stderr "lp: FAIL [llength $misses] pins over a slew, capacitance or fanout limit after routing: [lrange $misses 0 9]"
    exit 1
}
