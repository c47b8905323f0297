# dde_lp power of a routed round

source [file join [file dirname [info script]] lp.tcl]

set round_dir $::env(ECO_ROUND_DIR)

# Time and annotate the round on the parasitics extracted from its DEF
read_lp_start $round_dir/$top.odb $round_dir/parasitics $::env(LP_ACTIVITY)
set output [open $round_dir/reports/power_after.rpt w]
set power [report_lp_power $output "after the round, routed"]
close $output

# Add the figures to the round's summary
set summary [open $round_dir/reports/round.rpt a]
puts $summary [format "%-32s %.3f" power_after_mw [expr {$power * 1e3}]]
close $summary
