# dde ECO round timing

source [file join [file dirname [info script]] common.tcl]

set round_dir $::env(ECO_ROUND_DIR)
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "$round_dir/parasitics"}]

# Time the round's result on the parasitics extracted from its DEF
read_eco_start $round_dir/$top.odb $parasitics
set after [report_eco_timing $round_dir/reports after]
set summary [open $round_dir/reports/round.rpt a]
dict for {key value} $after {
    puts $summary [format "%-32s %s" ${key}_after $value]
}
close $summary

# Fail on a path that misses at the ECO period after the last round
set setup_misses [dict get $after setup_failing_endpoints]
set hold_misses [dict get $after hold_failing_endpoints]
if {$setup_misses == 0 && $hold_misses == 0} {
    puts "eco: no path misses after the round"
} elseif {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND)} {
    puts "eco: FAIL $setup_misses setup and $hold_misses hold endpoints miss after the last round"
    exit 1
} else {
    puts "eco: $setup_misses setup and $hold_misses hold endpoints miss, for the next round"
}
