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

# Read the constraints, scan enable left open for the flow's own repairs
proc read_constraints {period} {
    global sdc_func sdc_scan
    set ::CLK_PIX_PERIOD $period
    set ::scan_en_free 1
    read_sdc $sdc_func
    read_sdc $sdc_scan
    source $::platform/setRC.tcl
    set_dont_use $::layout_dont_use
}

# Write the stage's database and DEF
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "stage: wrote $build_dir/$name.odb and $name.def"
}

# Find instances of a master whose names match a pattern
proc find_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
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
    global macro_rows macro_master
    set boxes [dict create]
    foreach {row entry} $macro_rows {
        set box {}
        foreach inst [find_instances $macro_master [lindex $entry 0]] {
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
