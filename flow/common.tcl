# dde layout procedures

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the kit's views with a slow and a fast corner
proc read_views {} {
    global tech_lef cell_lefs corner_libs
    read_lef -tech $tech_lef
    foreach lef $cell_lefs { read_lef -library $lef }
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
}

# Read the previous stage's database
proc load_stage {name} {
    global build_dir
    read_views
    read_db $build_dir/$name.odb
}

# Read the constraints for the repairs, with scan enable left open, or as sign-off reads a mode
proc read_constraints {period {mode repair}} {
    global sdc_func sdc_scan sdc_shift
    set ::CLK_PIX_PERIOD $period
    set ::scan_en_free [expr {$mode eq "repair"}]
    if {$mode eq "shift"} {
        read_sdc $sdc_shift
    } else {
        read_sdc $sdc_func
    }
    read_sdc $sdc_scan

    # Leave the scan controls' own paths out of the repairs. Sign-off holds both at a constant in every
    # mode, and only the shift paths that scan_en opens need repair here.
    if {$mode eq "repair"} {
        set_false_path -from [get_ports {scan_en scan_mode}]
    }
    set_corner_rc
    set_dont_use $::layout_dont_use
}

# Set the estimated wire RC of each corner from the platform's nominal figures, capacitance scaled
proc set_corner_rc {} {
    source $::platform/setRC.tcl
    set input [open $::platform/setRC.tcl]
    set lines [split [read $input] \n]
    close $input
    set scaled 0
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
            dict for {corner scale} $::corner_capacitance_scale {
                set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
            }
            incr scaled
        } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
            dict for {corner scale} $::corner_capacitance_scale {
                set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
            }
            incr scaled
        }
    }
    if {$scaled < 7} {
        puts stderr "set_corner_rc: only $scaled layer and wire figures found in $::platform/setRC.tcl"
        exit 1
    }
}

# Read the routed layout's extracted parasitics of each corner
proc read_corner_parasitics {spef_dir {corners {}}} {
    if {$corners eq ""} { set corners [dict keys $::corner_capacitance_scale] }
    foreach corner $corners {
        if {![file exists $spef_dir/$corner.spef]} {
            puts stderr "read_corner_parasitics: $spef_dir/$corner.spef is missing"
            exit 1
        }
        read_spef -corner $corner $spef_dir/$corner.spef
    }
}

# Write the stage's database and DEF
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "stage: wrote $build_dir/$name.odb and $name.def"
}

# Find instances of any of the masters whose names match a pattern
proc find_instances {masters pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Give the bounding box of each macro row, in microns
proc macro_row_boxes {} {
    global macro_rows macro_masters
    set boxes [dict create]
    foreach {row entry} $macro_rows {
        set box {}
        foreach inst [find_instances $macro_masters [lindex $entry 0]] {
            set bbox [$inst getBBox]
            set corners [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
            if {$box eq ""} {
                set box $corners
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                              [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
            }
        }
        dict set boxes $row $box
    }
    return $boxes
}

# Give the two logic bands, the core's width between the pin edges of rows A and B and of rows C and D
proc logic_bands {} {
    set rows [macro_row_boxes]
    set core [[ord::get_db_block] getCoreArea]
    set x0 [microns [$core xMin]]
    set x1 [microns [$core xMax]]
    dict create \
        A-B [list $x0 [lindex [dict get $rows A] 3] $x1 [lindex [dict get $rows B] 1]] \
        C-D [list $x0 [lindex [dict get $rows C] 3] $x1 [lindex [dict get $rows D] 1]]
}

# Give the standard-cell area whose centres lie in a box, and the free area of its rows
proc band_fill {box} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set bbox [$inst getBBox]
        set x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        lappend blockages [list [microns [$area xMin]] [microns [$area yMin]] [microns [$area xMax]] [microns [$area yMax]]]
    }
    set free_area 0.0
    foreach row [$block getRows] {
        set area [$row getBBox]
        set row_y0 [microns [$area yMin]]
        set row_y1 [microns [$area yMax]]
        if {$row_y0 < $y0 || $row_y1 > $y1} continue
        set left [expr {max($x0, [microns [$area xMin]])}]
        set right [expr {min($x1, [microns [$area xMax]])}]
        if {$right <= $left} continue
        set spans {}
        foreach blocked $blockages {
            lassign $blocked bx0 by0 bx1 by1
            if {$by1 <= $row_y0 || $by0 >= $row_y1} continue
            set from [expr {max($left, $bx0)}]
            set to [expr {min($right, $bx1)}]
            if {$to > $from} { lappend spans [list $from $to] }
        }
        set covered 0.0
        set reach $left
        foreach span [lsort -real -index 0 $spans] {
            lassign $span from to
            if {$to <= $reach} continue
            set covered [expr {$covered + $to - max($from, $reach)}]
            set reach $to
        }
        set free_area [expr {$free_area + ($right - $left - $covered) * ($row_y1 - $row_y0)}]
    }
    list $cell_area $free_area
}

# Follow a clock pin back through buffers and clock gates to its port; give the port and the gate count
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gates 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $gates] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[string match *lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        if {$input eq "CLK"} { incr gates }
        set pin [$cell findITerm $input]
        if {$pin eq "NULL"} break
        set net [$pin getNet]
    }
    return [list {} $gates]
}

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# A synchronizer's first stage, by the wrappers' register name
proc is_first_stage {inst} {
    string match *stage1_q* [$inst getName]
}

# Give the scan flops and ports that a scan net reaches, through buffers, delay cells and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv|clkbuf)} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Trace every chain from scan_in[i] to the port it reaches; give a dict of chain to its flops and end port
proc trace_scan_chains {count} {
    set block [ord::get_db_block]
    set chains [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        set flops {}
        set visited [dict create]
        set end {}
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end [list broken [llength $loads]]
                break
            }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} {
                set end $target
                break
            }
            if {[dict exists $visited $target]} {
                set end [list loop [$target getName]]
                break
            }
            dict set visited $target 1
            lappend flops $target
            set net [[$target findITerm Q] getNet]
        }
        dict set chains $chain [dict create flops $flops end $end]
    }
    return $chains
}

# Give a clock pin's rising arrival at one corner, midway between early and late, in ns
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc is_block_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Give the mean rising arrival of a clock's register clock pins at one corner, macros and clock gates aside
proc register_mean_arrival {clock scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[is_block_pin $pin]} continue
        set time [clock_arrival $pin $scene]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}
