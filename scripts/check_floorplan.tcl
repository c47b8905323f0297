# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
    puts "check_floorplan: settings changed by $::env(SETTINGS_OVERRIDE)"
    source $::env(SETTINGS_OVERRIDE)
}
set start_def $::env(START_DEF)
set placed_def $::env(PLACED_DEF)
foreach file [list $start_def $placed_def] {
    if {![file exists $file]} {
        puts "check_floorplan: FAIL cannot run, $file is missing"
        exit 1
    }
}

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass $text"
    } else {
        puts "check_floorplan: FAIL $text"
        incr failures
    }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $placed_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
verdict [expr {abs($die_width / $die_height - $die_aspect) < 0.005}] \
    [format "die %.2f x %.2f um, aspect %.4f against %.4f, long edges north and south" $die_width $die_height [expr {$die_width / $die_height}] $die_aspect]

# utilization at the start of placement, from the cells of the placement's input
set handle [open $start_def r]
set in_components 0
set start_area 0.0
while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            puts "check_floorplan: FAIL cannot run, no LEF for $master_name"
            exit 1
        }
        set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $handle
set utilization [expr {$start_area / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "utilization at the start of placement %.2f%% against %.0f%% +-1%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macro rows, orientation and pin edges
set pins_on_bottom [dict create]
foreach master $macro_masters {
    set macro [[ord::get_db] findMaster $master]
    set pin_y {}
    foreach mterm [$macro getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend pin_y [microns [$box yMin]] [microns [$box yMax]] }
        }
    }
    dict set pins_on_bottom $master [expr {[tcl::mathfunc::max {*}$pin_y] < [microns [$macro getHeight]] / 2}]
}
set facing_wanted {A north B south C north D south}
set row_boxes [macro_row_boxes]
set core_centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set macro_count 0
foreach {row entry} $macro_rows {
    lassign $entry pattern orientation
    set instances [find_instances $macro_masters $pattern]
    verdict [expr {[llength $instances] == 3}] "row $row holds [llength $instances] macros matching $pattern"
    foreach inst $instances {
        incr macro_count
        set placed [$inst getOrient]
        set facing [expr {($placed eq "R0") == [dict get $pins_on_bottom [[$inst getMaster] getName]] ? "south" : "north"}]
        if {$placed ni {R0 MX}} { set facing "sideways" }
        verdict [expr {$placed eq $orientation && $facing eq [dict get $facing_wanted $row]}] \
            "row $row [$inst getName] is $placed with pins $facing, wanted $orientation with pins [dict get $facing_wanted $row]"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
    }
    set box [dict get $row_boxes $row]
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    verdict [expr {abs($centre - $core_centre) < 1.0}] [format "row %s is centred in x (%.2f um off)" $row [expr {$centre - $core_centre}]]
}
verdict [expr {$macro_count == [llength [find_instances $macro_masters *]]}] "every macro stands in a row"
set a [dict get $row_boxes A]
set b [dict get $row_boxes B]
set c [dict get $row_boxes C]
set d [dict get $row_boxes D]
verdict [expr {[lindex $a 1] - [microns [$core yMin]] < $row_height && [microns [$core yMax]] - [lindex $d 3] < $row_height}] \
    "rows A and D stand at the core's south and north edges"
set pair_space [expr {[lindex $c 1] - [lindex $b 3]}]
verdict [expr {[lindex $a 3] < [lindex $b 1] && $pair_space >= $macro_pair_space && $pair_space < $macro_pair_space + $row_height \
    && [lindex $c 3] < [lindex $d 1]}] \
    [format "rows run A, B, C, D from south to north with B and C back to back, %.2f um apart (at least %.2f)" \
        $pair_space $macro_pair_space]

# keep-outs: no standard cell on a macro, its halo or the keep-out at its pin edge
foreach inst [find_instances $macro_masters *] {
    set bbox [$inst getBBox]
    set x0 [expr {[microns [$bbox xMin]] - $macro_halo}]
    set x1 [expr {[microns [$bbox xMax]] + $macro_halo}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[microns [$bbox yMin]] - $pin_keepout}]
        set y1 [expr {[microns [$bbox yMax]] + $macro_halo}]
    } else {
        set y0 [expr {[microns [$bbox yMin]] - $macro_halo}]
        set y1 [expr {[microns [$bbox yMax]] + $pin_keepout}]
    }
    set intruders {}
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[microns [$cell_box xMax]] <= $x0 || [microns [$cell_box xMin]] >= $x1} continue
        if {[microns [$cell_box yMax]] <= $y0 || [microns [$cell_box yMin]] >= $y1} continue
        lappend intruders [$cell getName]
    }
    verdict [expr {![llength $intruders]}] "keep-out of [$inst getName] holds [llength $intruders] cells [lrange $intruders 0 2]"
}

# logic bands
dict for {band box} [logic_bands] {
    lassign [band_fill $box] cell_area free_area
    set fill [expr {$cell_area / $free_area}]
    verdict [expr {$fill <= $band_max_fill}] \
        [format "band %s cell area over free area %.1f%%, at most %.0f%%" $band [expr {100 * $fill}] [expr {100 * $band_max_fill}]]
}

# pins by edge
set rows_box [macro_row_boxes]
set stretches [dict create \
    band_ab [list [lindex [dict get $rows_box A] 3] [lindex [dict get $rows_box B] 1]] \
    band_cd [list [lindex [dict get $rows_box C] 3] [lindex [dict get $rows_box D] 1]] \
    centre [list [lindex [dict get $rows_box B] 1] [lindex [dict get $rows_box C] 3]] \
    west_end [list [microns [$core xMin]] [lindex [dict get $rows_box D] 0]] \
    east_end [list [lindex [dict get $rows_box D] 2] [microns [$core xMax]]]]
set unplaced 0
set seen {}
foreach {name edge patterns stretch from to} $pin_segments {
    lassign [dict get $stretches $stretch] low high
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $port in $seen} continue
        set matched 0
        foreach pattern $patterns { if {[string match $pattern $port]} { set matched 1 } }
        if {!$matched} continue
        lappend seen $port
        incr count
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq ""} { incr unplaced; lappend wrong $port; continue }
        set box [lindex [$bpin getBoxes] 0]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
            west  { set ok [expr {$x < 1.0 && $y >= $low && $y <= $high}] }
            east  { set ok [expr {$x > $die_width - 1.0 && $y >= $low && $y <= $high}] }
            north { set ok [expr {$y > $die_height - 1.0 && $x >= $low && $x <= $high}] }
            south { set ok [expr {$y < 1.0 && $x >= $low && $x <= $high}] }
        }
        if {!$ok} { lappend wrong $port }
    }
    verdict [expr {$count > 0 && ![llength $wrong]}] "$count pins of $name on the $edge edge within $stretch, [llength $wrong] outside [lrange $wrong 0 2]"
}
set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
verdict [expr {[llength $seen] == $signal_ports}] "every signal port is in a pin segment ([llength $seen] of $signal_ports)"

# layers: signals within Metal1 to Metal5, nothing on TopMetal2
set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set low_layer [$tech findLayer $min_signal_layer]
set high_layer [$tech findLayer $max_signal_layer]
verdict [expr {$low_layer ne "NULL" && $high_layer ne "NULL" && [$low_layer getRoutingLevel] >= $metal1 && [$high_layer getRoutingLevel] == $metal5}] \
    "signal layers $min_signal_layer to $max_signal_layer, wanted within Metal1 to Metal5 up to Metal5"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $metal5} { lappend high_pins [$bterm getName] }
        }
    }
}
verdict [expr {![llength $high_pins]}] "signal pins on Metal1 to Metal5 ([llength $high_pins] above)"
set topmetal2_shapes 0
set supply_pins 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr topmetal2_shapes }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr supply_pins }
            }
        }
    }
}
verdict [expr {$topmetal2_shapes == 0}] "no power grid shape on TopMetal2 ($topmetal2_shapes)"
verdict [expr {$supply_pins > 0}] "supply pins on TopMetal1 ($supply_pins)"

# scan: every flop a scan flop whose enable comes from scan_en through buffers and inverter pairs alone
set scan_port [$block findBTerm scan_en]
set flops 0
set plain {}
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]] && ![string match sg13g2_dl\[hl\]* [$master getName]]} continue
    incr flops
    if {![string match sg13g2_sdf* [$master getName]]} { lappend plain [$inst getName]; continue }
    set net [[$inst findITerm SCE] getNet]
    set depth 0
    set inversions 0
    while {$net ne "NULL" && ![llength [$net getBTerms]] && $depth < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set net NULL; break }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $driver_master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $driver_master]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    if {$net eq "NULL" || [lindex [$net getBTerms] 0] ne $scan_port || $inversions % 2} { lappend stray [$inst getName] }
}
verdict [expr {$flops > 0 && ![llength $plain]}] "$flops flops, [llength $plain] without scan [lrange $plain 0 2]"
verdict [expr {![llength $stray]}] "scan enables reach scan_en, [llength $stray] do not [lrange $stray 0 2]"

# scan chains: each from its scan input to its scan output on one clock, balanced, ends ungated near the north
set chains [trace_scan_chains $scan_chain_count]
set die_top [microns [$die yMax]]
set on_chains 0
set pixel_lengths {}
dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    set end [dict get $entry end]
    incr on_chains [llength $flops]
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through [llength $flops] flops to $end"
    if {![llength $flops]} continue
    set wanted [expr {$chain == $scan_register_chain ? "clk_reg" : "clk_pix"}]
    set strays 0
    foreach inst $flops {
        if {[lindex [clock_source [$inst findITerm CLK]] 0] ne $wanted} { incr strays }
    }
    verdict [expr {$strays == 0}] "chain $chain is on $wanted alone ($strays flops on another clock)"
    if {$chain != $scan_register_chain} { lappend pixel_lengths [llength $flops] }
    foreach {label inst} [list first [lindex $flops 0] last [lindex $flops end]] {
        set gates [lindex [clock_source [$inst findITerm CLK]] 1]
        set box [$inst getBBox]
        set reach [expr {$die_top - [microns [$box yMax]]}]
        verdict [expr {$gates == 0 && ![is_first_stage $inst] && $reach <= $scan_end_reach}] \
            [format "chain %d %s flop %s is ungated, no first stage, %.0f um from the north edge (at most %.0f)" \
                $chain $label [$inst getName] $reach $scan_end_reach]
    }
}
set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
verdict [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops are on a chain"
if {[llength $pixel_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths]}]
    verdict [expr {$spread <= $scan_length_spread}] "pixel chains differ in length by $spread flops (at most $scan_length_spread)"
    set longest [tcl::mathfunc::max {*}$pixel_lengths]
    verdict [expr {$longest <= $scan_longest_chain}] "longest pixel chain $longest flops (at most $scan_longest_chain, the base's longest)"
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
