# dde_lp: where the routed round lost setup margin against the same cells on the base's wires
#
# Step "routed" reads the routed round on its own parasitics, writes every instance's master, the worst
# setup paths at the slow corner pin by pin, and the wire capacitance of each net on them.
# Step "base" reads the routed base on the base's parasitics, gives each instance the round's master, times
# the same paths through the same pins, and writes the change of each stage's delay with its net's
# capacitance before and after routing.

source [file join [file dirname [info script]] common.tcl]

set step $::env(LP_TRACE_STEP)
set trace_dir $::env(LP_TRACE_DIR)
set path_count [expr {[info exists ::env(LP_TRACE_PATHS)] ? $::env(LP_TRACE_PATHS) : 20}]
file mkdir $trace_dir

proc read_file {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc trace_fail {message} {
    puts stderr "lp_trace: FAIL $message"
    exit 1
}

# Write one path's points as lines of pin, rise or fall, arrival (ns), and the wire capacitance of a driver's net (pF)
proc write_points {handle index path_end scene} {
    set corner [sta::find_scene $scene]
    puts $handle [format "path %d %s %.4f" $index [get_full_name [$path_end endpoint]] [expr {1e9 * [$path_end slack]}]]
    foreach point [get_property $path_end points] {
        set pin [$point pin]
        set cap ""
        if {[$pin is_driver]} {
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                set cap [format %.5f [expr {1e12 * [$net wire_capacitance $corner max]}]]
            }
        }
        puts $handle [format "point %s %s %.4f %s" [get_full_name $pin] [$point edge] [expr {1e9 * [$point arrival]}] $cap]
    }
}

# Write the wire capacitance of every net at the slow corner (pF)
proc write_net_caps {path} {
    set corner [sta::find_scene slow]
    set handle [open $path w]
    foreach net [get_nets *] {
        puts $handle [format "%s\t%.6f" [get_full_name $net] [expr {1e12 * [$net wire_capacitance $corner max]}]]
    }
    close $handle
}

switch $step {
    routed {
        read_eco_start $::env(LP_ROUND_ODB) $::env(LP_ROUND_PARASITICS)
        set handle [open $trace_dir/masters.tsv w]
        foreach inst [[ord::get_db_block] getInsts] {
            puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
        }
        close $handle
        write_net_caps $trace_dir/routed_caps.tsv
        set handle [open $trace_dir/routed_paths.txt w]
        set index 0
        foreach path_end [worst_paths max slow $path_count] {
            write_points $handle $index $path_end slow
            incr index
        }
        close $handle
        if {$index == 0} { trace_fail "no setup path was found in the routed round" }
        puts "lp_trace: wrote $index routed paths and the masters to $trace_dir"
    }
    base {
        read_eco_start $::env(LP_BASE_ODB) $::env(LP_BASE_PARASITICS)
        set block [ord::get_db_block]
        set db [ord::get_db]
        set changed 0
        set resized_cells {}
        set handle [open $trace_dir/masters.tsv r]
        while {[gets $handle line] >= 0} {
            lassign [split $line \t] name master
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            if {[[$inst getMaster] getName] eq $master} continue
            set lib_cell [get_lib_cells -quiet */$master]
            if {$lib_cell eq ""} { trace_fail "master $master of $name has no timing view" }
            replace_cell [get_cells $name] [lindex $lib_cell 0]
            lappend resized_cells $name
            incr changed
        }
        close $handle
        if {$changed == 0} { trace_fail "no instance of the base differs from the round" }
        puts "lp_trace: gave $changed instances of the base the round's master"

        # Read the routed paths back
        set paths {}
        set handle [open $trace_dir/routed_paths.txt r]
        while {[gets $handle line] >= 0} {
            set fields [split $line " "]
            switch [lindex $fields 0] {
                path { lappend paths [list [lindex $fields 2] [lindex $fields 3] {}] }
                point {
                    set last [lindex $paths end]
                    lset last 2 end+1 [lrange $fields 1 end]
                    lset paths end $last
                }
                default { trace_fail "unparsed line in routed_paths.txt: $line" }
            }
        }
        close $handle
        if {[llength $paths] == 0} { trace_fail "routed_paths.txt holds no path" }

        set corner [sta::find_scene slow]
        set out [open $trace_dir/trace.rpt w]
        puts $out "# Setup at the slow corner of the routed round's worst paths, on the round's wires and on the base's"
        puts $out "# wires with the round's masters, through the same pins. Stages of the first path that changed by 2 ps or more."
        set net_loss [dict create]
        set index 0
        foreach entry $paths {
            lassign $entry endpoint routed_slack points
            set through {}
            foreach point [lrange $points 1 end-1] { lappend through -through [get_pins [lindex $point 0]] }
            set start [get_pins -quiet [lindex $points 0 0]]
            if {$start eq ""} { set start [get_ports [lindex $points 0 0]] }
            set end [get_pins -quiet $endpoint]
            if {$end eq ""} { set end [get_ports $endpoint] }
            set found [find_timing_paths -path_delay max -scenes slow -from $start {*}$through -to $end]
            if {[llength $found] == 0} { trace_fail "path $index to $endpoint was not found on the base's wires" }
            set base_end [lindex $found 0]
            set base_points [get_property $base_end points]
            if {[llength $base_points] != [llength $points]} {
                trace_fail "path $index has [llength $base_points] points on the base's wires and [llength $points] routed"
            }
            puts $out [format "\npath %d to %s: slack %.4f routed, %.4f on the base's wires (%+.4f)" $index $endpoint \
                $routed_slack [expr {1e9 * [$base_end slack]}] [expr {$routed_slack - 1e9 * [$base_end slack]}]]
            set previous_routed [lindex $points 0 2]
            set previous_base [expr {1e9 * [[lindex $base_points 0] arrival]}]
            set previous_pin ""
            set previous_cap_routed ""
            set previous_cap_base ""
            foreach point [lrange $points 1 end] base_point [lrange $base_points 1 end] {
                lassign $point pin edge arrival cap_routed
                set base_arrival [expr {1e9 * [$base_point arrival]}]
                if {[$base_point edge] ne $edge} { puts $out "  note: $pin has edge [$base_point edge] on the base's wires, $edge routed" }
                set change [expr {($arrival - $previous_routed) - ($base_arrival - $previous_base)}]
                set base_pin [$base_point pin]
                set cap_base ""
                if {[$base_pin is_driver]} {
                    set net [$base_pin net]
                    if {$net ne "NULL" && $net ne ""} { set cap_base [format %.5f [expr {1e12 * [$net wire_capacitance $corner max]}]] }
                }
                # A stage's change is booked to the net that it drives or crosses
                set net_pin [expr {[$base_pin is_driver] ? $pin : $previous_pin}]
                if {$index == 0 && abs($change) >= 0.002} {
                    set inst [get_cells -quiet -of_objects [get_pins -quiet $pin]]
                    set master [expr {$inst eq "" ? "port" : [get_property $inst ref_name]}]
                    puts $out [format "  %+.4f  %-70s %-20s wire pF %s -> %s" $change $pin $master \
                        [expr {[$base_pin is_driver] ? $cap_base : $previous_cap_base}] \
                        [expr {[$base_pin is_driver] ? $cap_routed : $previous_cap_routed}]]
                }
                if {$net_pin ne ""} {
                    if {![dict exists $net_loss $net_pin]} { dict set net_loss $net_pin 0.0 }
                    dict set net_loss $net_pin [expr {[dict get $net_loss $net_pin] + $change}]
                }
                set previous_routed $arrival
                set previous_base $base_arrival
                if {[$base_pin is_driver]} {
                    set previous_pin $pin
                    set previous_cap_routed $cap_routed
                    set previous_cap_base $cap_base
                }
            }
            incr index
        }
        puts $out "\n# Driver pins whose stages lost most over all traced paths (ns, summed over paths)"
        set ranked [lsort -real -decreasing -stride 2 -index 1 $net_loss]
        foreach {pin loss} [lrange $ranked 0 39] {
            set inst [get_cells -quiet -of_objects [get_pins -quiet $pin]]
            set master [expr {$inst eq "" ? "port" : [get_property $inst ref_name]}]
            puts $out [format "  %+.4f  %-70s %s" $loss $pin $master]
        }

        # Compare every net's wire capacitance, nets of resized cells apart from the rest
        set resized_nets [dict create]
        foreach name $resized_cells {
            foreach net [get_nets -quiet -of_objects [get_cells $name]] { dict set resized_nets [get_full_name $net] 1 }
        }
        set stats [dict create]
        foreach key {resized other} { dict set stats $key [dict create count 0 changed 0 up 0 up_pf 0.0 down_pf 0.0] }
        set routed_count 0
        foreach line [split [string trim [read_file $trace_dir/routed_caps.tsv]] \n] {
            lassign [split $line \t] name routed_cap
            set net [get_nets -quiet $name]
            if {$net eq ""} { trace_fail "net $name of the round is not in the base" }
            incr routed_count
            set base_cap [expr {1e12 * [$net wire_capacitance $corner max]}]
            set key [expr {[dict exists $resized_nets $name] ? "resized" : "other"}]
            dict with stats $key {
                incr count
                set change [expr {$routed_cap - $base_cap}]
                if {$base_cap > 0 && abs($change) > 0.05 * $base_cap} {
                    incr changed
                    if {$change > 0} { incr up; set up_pf [expr {$up_pf + $change}] } else { set down_pf [expr {$down_pf + $change}] }
                }
            }
        }
        if {$routed_count == 0} { trace_fail "routed_caps.tsv holds no net" }
        puts $out "\n# Wire capacitance at the slow corner, round against base, nets that changed by more than 5%"
        dict for {key values} $stats {
            dict with values {
                puts $out [format "  %-8s nets %6d  changed %5d  up %5d (%+.3f pF)  down %5d (%+.3f pF)" \
                    $key $count $changed $up $up_pf [expr {$changed - $up}] $down_pf]
            }
        }
        close $out
        puts "lp_trace: traced [llength $paths] paths, report in $trace_dir/trace.rpt"
    }
    default { trace_fail "unknown step $step" }
}
