# dde power by group from sign-off's instance table

source [file join [file dirname [info script]] lp.tcl]

set table_file $::env(LP_POWER_TABLE)
set report $::env(LP_REPORT)

# Read the routed base and the table
read_views
read_db $::env(ECO_START)
read_constraints $eco_clk_pix_period func
if {![file exists $table_file]} {
    puts stderr "lp: FAIL the power table $table_file is missing"
    exit 1
}
set handle [open $table_file]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts stderr "lp: FAIL $table_file has the header '$header'"
    exit 1
}
set table [dict create]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        puts stderr "lp: FAIL unread line in $table_file: $line"
        exit 1
    }
    dict set table [lindex $fields 0] [lindex $fields 5]
}
close $handle

# Every instance of the layout must have its row
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $table [string map {\\ {}} [$inst getName]]]} { incr missing }
}
if {$missing} {
    puts stderr "lp: FAIL $missing instances of the layout have no row in $table_file"
    exit 1
}

set output [open $report w]
report_lp_power $output "of [file tail $::env(ECO_START)] by sign-off" $table
close $output
