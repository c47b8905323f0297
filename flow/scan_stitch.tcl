# dde scan stitching

set block [ord::get_db_block]

# Sort the scan flops by clock. A first stage is stitched with its second stage right behind it.
set pixel_flops {}
set register_flops {}
set second_stage [dict create]
set seconds {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [clock_source [$inst findITerm CLK]] port gates
    switch $port {
        clk_pix { lappend pixel_flops $inst }
        clk_reg { lappend register_flops $inst }
        default {
            puts stderr "scan_stitch: [$inst getName] has no clock from a port"
            exit 1
        }
    }
    dict set gated $inst $gates
    if {[is_first_stage $inst]} {
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]} {
                dict set second_stage $inst [$load getInst]
                lappend seconds [$load getInst]
            }
        }
        if {![dict exists $second_stage $inst]} {
            puts stderr "scan_stitch: first stage [$inst getName] feeds no second stage"
            exit 1
        }
    }
}
puts "scan_stitch: [llength $pixel_flops] clk_pix and [llength $register_flops] clk_reg flops, [dict size $second_stage] synchronizers"

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain end must be ungated, no synchronizer stage and outside the macro channels
proc can_end {inst} {
    global gated second_stage seconds
    set group [$inst getGroup]
    set in_channel [expr {$group ne "NULL" && [string match channel_* [$group getName]]}]
    expr {[dict get $gated $inst] == 0 && ![dict exists $second_stage $inst] && $inst ni $seconds && !$in_channel}
}

# Lay flops out in columns, the first running south and the next north, so that an even count ends at
# the north. Within a column the run sweeps across in bands of a few rows, each band reversed from the last.
proc serpentine {flops columns band} {
    set keyed {}
    foreach inst $flops { lappend keyed [list $inst {*}[centre $inst]] }
    set keyed [lsort -real -index 1 $keyed]
    set order {}
    set total [llength $keyed]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $total / $columns}]
        set last [expr {($column + 1) * $total / $columns - 1}]
        set rows [dict create]
        foreach entry [lrange $keyed $first $last] {
            dict lappend rows [expr {int(floor([lindex $entry 2] / $band))}] $entry
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$column % 2 == 0} { set keys [lreverse $keys] }
        set sweep 0
        foreach key $keys {
            set run [lsort -real -index 1 [dict get $rows $key]]
            if {$sweep % 2} { set run [lreverse $run] }
            foreach entry $run { lappend order [lindex $entry 0] }
            incr sweep
        }
    }
    return $order
}

# Move the northmost flop that can end a chain to each end of the serpentine, from its first and its last half
proc with_ends {order columns} {
    set total [llength $order]
    set span [expr {max(1, $total / 2)}]
    set first {}
    set last {}
    foreach inst [lrange $order 0 [expr {$span - 1}]] {
        if {[can_end $inst] && ($first eq "" || [lindex [centre $inst] 1] > [lindex [centre $first] 1])} { set first $inst }
    }
    foreach inst [lrange $order end-[expr {$span - 1}] end] {
        if {[can_end $inst] && $inst ne $first && ($last eq "" || [lindex [centre $inst] 1] > [lindex [centre $last] 1])} { set last $inst }
    }
    if {$first eq "" || $last eq ""} {
        puts stderr "scan_stitch: a chain has no flop that can end it"
        exit 1
    }
    set middle {}
    foreach inst $order {
        if {$inst ne $first && $inst ne $last} { lappend middle $inst }
    }
    list $first {*}$middle $last
}

# Cut the pixel flops into strips by x, all of one size, and lay each strip out as a serpentine
set pixel_chains [expr {$scan_chain_count - 1}]
set body {}
foreach inst $pixel_flops {
    if {$inst ni $seconds} { lappend body [list $inst {*}[centre $inst]] }
}
set body [lsort -real -index 1 $body]
set total [llength $body]
set chains [dict create]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
    set flops {}
    foreach entry [lrange $body [expr {$chain * $total / $pixel_chains}] [expr {($chain + 1) * $total / $pixel_chains - 1}]] {
        lappend flops [lindex $entry 0]
    }
    dict set chains $chain [with_ends [serpentine $flops $scan_columns $scan_band] $scan_columns]
}

# The register chain runs through its own flops alone
set flops {}
foreach inst $register_flops {
    if {$inst ni $seconds} { lappend flops $inst }
}
dict set chains $scan_register_chain [with_ends [serpentine $flops $scan_columns $scan_band] $scan_columns]

# Put each second stage right behind its first stage
dict for {chain flops} $chains {
    set ordered {}
    foreach inst $flops {
        lappend ordered $inst
        if {[dict exists $second_stage $inst]} { lappend ordered [dict get $second_stage $inst] }
    }
    dict set chains $chain $ordered
}

# Connect the scan inputs along each chain, then the chain's last Q to its scan output in place of the tie cell
dict for {chain flops} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach inst $flops {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $net
        set net [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
    if {$tie_net ne "NULL"} {
        set tie [$tie_net getFirstOutput]
        if {$tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    lassign [centre [lindex $flops 0]] x0 y0
    lassign [centre [lindex $flops end]] x1 y1
    puts [format "scan_stitch: chain %d of %d flops from %s (%.0f, %.0f) to %s (%.0f, %.0f)" $chain [llength $flops] \
        [[lindex $flops 0] getName] $x0 $y0 [[lindex $flops end] getName] $x1 $y1]
}

# Drop the loops that held the scan inputs before stitching
foreach net [$block getNets] {
    if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
