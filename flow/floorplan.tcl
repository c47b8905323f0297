# dde floorplan

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]

# Remove synthesis buffers, repair and timing place their own
remove_buffers
puts "floorplan: [llength [$block getInsts]] instances after removing synthesis buffers"

# Give every tied pin its own tie cell
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Add up the area at the start of placement, every flop at its scan twin's area
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_swap [$master getName]]} {
        set master [$db findMaster [dict get $scan_swap [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d standard cells, %.0f um2 with scan flops and tie cells, macros %.0f um2" $cell_count $cell_area $macro_area]

# Size the outline for the target utilization unless it is frozen
set margin_x $core_margin_x
set margin_y $core_margin_y
if {$frozen_die_width ne "" && $frozen_die_height ne ""} {
    set die_width $frozen_die_width
    set die_height $frozen_die_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
    set a [expr {1.0 / $die_aspect}]
    set b [expr {-2.0 * ($margin_x / $die_aspect + $margin_y)}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
    set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set die_height [expr {$die_width / $die_aspect}]
}
set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um, %.3f mm2" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts [format "floorplan: utilization at the start of placement %.2f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site

# Lay tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find each row's three macros. The rows may hold macros of different widths, but of one height.
lassign $core core_x0 core_y0 core_x1 core_y1
set row_instances [dict create]
set macro_heights {}
foreach {row entry} $macro_rows {
    set pattern [lindex $entry 0]
    set instances [find_instances $macro_masters $pattern]
    if {[llength $instances] != 3} {
        puts stderr "floorplan: row $row pattern $pattern finds [llength $instances] macros, not 3"
        exit 1
    }
    dict set row_instances $row $instances
    foreach inst $instances { lappend macro_heights [microns [[$inst getMaster] getHeight]] }
}
set macro_height [lindex $macro_heights 0]
if {[llength [lsort -unique -real $macro_heights]] != 1} {
    puts stderr "floorplan: the macros differ in height ([lsort -unique -real $macro_heights] um)"
    exit 1
}

# Stack the macro rows, A and D at the core's edges and B and C back to back at its middle, a whole number of
# rows apart with at least macro_pair_space between them
set macro_rows_height [expr {ceil($macro_height / $row_height) * $row_height}]
set pair_height [expr {ceil((2 * $macro_height + $macro_pair_space) / $row_height) * $row_height}]
set middle [expr {$core_y0 + round(($core_height - $pair_height) / 2 / $row_height) * $row_height}]
set row_bottom [dict create \
    A [expr {$core_y0 + $macro_rows_height - $macro_height}] \
    B $middle \
    C [expr {$middle + $pair_height - $macro_height}] \
    D [expr {$core_y1 - $macro_rows_height}]]

# Centre each row in x
set row_span [dict create]
set macro_places {}
foreach {row entry} $macro_rows {
    set orientation [lindex $entry 1]
    set instances [dict get $row_instances $row]
    set macro_width [microns [[[lindex $instances 0] getMaster] getWidth]]
    set span [expr {3 * $macro_width + 2 * $macro_gap}]
    set x0 [expr {$core_x0 + round(($core_width - $span) / 2 / $site_width) * $site_width}]
    dict set row_span $row [list $x0 [expr {$x0 + $span}] $macro_width]
    set x $x0
    foreach inst $instances {
        set y [dict get $row_bottom $row]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "floorplan: row %s %s at (%.2f, %.2f) %s" $row [$inst getName] $x $y $orientation]
        lappend macro_places [list $row $inst $x $y $orientation $macro_width]
        set x [expr {$x + $macro_width + $macro_gap}]
    }
}
lassign [dict get $row_span B] centre_x0 centre_x1
lassign [dict get $row_span D] north_x0 north_x1

# Cut the rows at the macros and across the gaps between them, so no rail runs over a macro
cut_rows -halo_width_x [expr {$macro_gap / 2}] -halo_width_y $pin_keepout

# Keep cells off the macros, their halos and the gaps between them. The keep-out on the pin edge is
# narrower, so that the capture and launch registers stand close to the pins.
proc block_area {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
}
foreach place $macro_places {
    lassign $place row inst x y orientation macro_width
    set top [expr {$y + $macro_height}]
    if {$orientation eq "R0"} {
        block_area [expr {$x - $macro_halo}] [expr {$y - $pin_keepout}] [expr {$x + $macro_width + $macro_halo}] [expr {$top + $macro_halo}]
    } else {
        block_area [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] [expr {$x + $macro_width + $macro_halo}] [expr {$top + $pin_keepout}]
    }
}
foreach row {A B C D} {
    set y [dict get $row_bottom $row]
    lassign [dict get $row_span $row] x0 x1
    block_area $x0 $y $x1 [expr {$y + $macro_height}]
}
block_area $centre_x0 [dict get $row_bottom B] $centre_x1 [expr {[dict get $row_bottom C] + $macro_height}]

# Keep the placer out of the mouths of the gaps between macros, on their pin-edge side, so that the routes
# through a gap can fan out before they reach the cells
set mouth_depth [expr {$pin_keepout + $gap_mouth_rows * $row_height}]
foreach {row entry} $macro_rows {
    set orientation [lindex $entry 1]
    set y [dict get $row_bottom $row]
    lassign [dict get $row_span $row] row_x0 row_x1 macro_width
    if {$orientation eq "R0"} {
        set y0 [expr {$y - $mouth_depth}]
        set y1 $y
    } else {
        set y0 [expr {$y + $macro_height}]
        set y1 [expr {$y0 + $mouth_depth}]
    }
    for {set gap 1} {$gap < 3} {incr gap} {
        set x1 [expr {$row_x0 + $gap * ($macro_width + $macro_gap)}]
        set mouth [block_area [expr {$x1 - $macro_gap - $macro_halo}] $y0 [expr {$x1 + $macro_halo}] $y1]
        $mouth setSoft
    }
}

# Fence each macro's pin-edge channel for the cells that only it connects to (capture and launch registers,
# tie cells of its constant pins), so the rest of the channel stays free for its pin wiring.
set channel_height [expr {$channel_rows * $row_height}]
foreach place $macro_places {
    lassign $place row inst x y orientation macro_width
    if {$orientation eq "R0"} {
        set y1 [expr {$y - $pin_keepout}]
        set y0 [expr {$y1 - $channel_height}]
    } else {
        set y0 [expr {$y + $macro_height + $pin_keepout}]
        set y1 [expr {$y0 + $channel_height}]
    }
    set name "channel_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [um $x] [um $y0] [um [expr {$x + $macro_width}]] [um $y1]
    set group [odb::dbGroup_create $region $name]
    set members 0
    set member_area 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend others [$other getInst] }
        }
        if {[llength $others] != 1} continue
        set cell [lindex $others 0]
        if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL" || [llength [$net getBTerms]]} continue
        $group addInst $cell
        incr members
        set master [$cell getMaster]
        if {[dict exists $scan_swap [$master getName]]} { set master [$db findMaster [dict get $scan_swap [$master getName]]] }
        set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set fill [expr {$member_area / ($macro_width * $channel_height)}]
    puts [format "floorplan: %s holds %d cells, %.0f um2, %.0f%% of its area" $name $members $member_area [expr {100 * $fill}]]
    if {$fill > $channel_max_fill} {
        puts stderr "floorplan: channel $name is over [expr {100 * $channel_max_fill}]% full"
        exit 1
    }
}

# Hold the register block in the north-east corner below its pins, so that the register chain can start
# and end near the north edge. Other cells may share the corner.
set corner_x0 [expr {$north_x1 + $macro_halo}]
set corner_y0 [expr {[dict get $row_bottom D] - $register_corner_rows * $row_height}]
set region [odb::dbRegion_create $block register_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $corner_x0] [um $corner_y0] [um $core_x1] [um $core_y1]
set group [odb::dbGroup_create $region register_corner]
set members 0
foreach inst [$block getInsts] {
    if {[string match $register_block_pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr members
    }
}
puts [format "floorplan: register corner from (%.1f, %.1f) holds %d cells of %s" $corner_x0 $corner_y0 $members $register_block_pattern]

# Hold the arbiter beside the east ends of the centre rows, next to the difference pins. Left free, the
# placer spread its three register stages over the whole path from the lanes, and the threshold compare
# then drove 1,000 um of wire in its own cycle. Fenced, the lanes' transfer cycle carries that wire.
set arbiter_x0 [expr {$centre_x1 + $macro_halo}]
set arbiter_y0 [expr {[dict get $row_bottom B] - $arbiter_reach_rows * $row_height}]
set arbiter_y1 [expr {[dict get $row_bottom C] + $macro_height + $arbiter_reach_rows * $row_height}]
set region [odb::dbRegion_create $block arbiter_east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $arbiter_x0] [um $arbiter_y0] [um $core_x1] [um $arbiter_y1]
set group [odb::dbGroup_create $region arbiter_east]
set members 0
foreach inst [$block getInsts] {
    if {[string match $arbiter_pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    puts stderr "floorplan: no cell matches $arbiter_pattern"
    exit 1
}
puts [format "floorplan: arbiter from (%.1f, %.1f) to (%.1f, %.1f) holds %d cells of %s" \
    $arbiter_x0 $arbiter_y0 $core_x1 $arbiter_y1 $members $arbiter_pattern]

# Place the pins by edge, each interface in its stretch of the floorplan
set band_ab [list [expr {[dict get $row_bottom A] + $macro_height}] [dict get $row_bottom B]]
set band_cd [list [expr {[dict get $row_bottom C] + $macro_height}] [dict get $row_bottom D]]
set centre [list [dict get $row_bottom B] [expr {[dict get $row_bottom C] + $macro_height}]]
set west_end [list $core_x0 [expr {$north_x0 - $macro_halo}]]
set east_end [list [expr {$north_x1 + $macro_halo}] $core_x1]
set segment_spans [dict create]
foreach {name edge patterns stretch from to} $pin_segments {
    lassign [set $stretch] low high
    set start [expr {$low + $from * ($high - $low)}]
    set end [expr {$low + $to * ($high - $low)}]
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} {
        puts stderr "floorplan: pin segment $name matches no port"
        exit 1
    }
    puts [format "floorplan: %d pins of %s on the %s edge from %.1f to %.1f um" [llength $names] $name $edge $start $end]
    set side [dict get {west left east right north top south bottom} $edge]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $side $start $end]
    dict set segment_spans $name [list $edge $start $end $names]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Spread some segments evenly over their whole stretch in bit order. Left to the pin placer, the difference
# pins gathered within 158 of their 232 um next to the fenced arbiter, and the routes from the output
# buffers then overfilled the strip between the core and the die edge at the cluster's ends.
proc bus_order {first second} {
    set first_key [list [regsub {\[.*} $first {}] [expr {[regexp {\[([0-9]+)\]} $first -> bit] ? $bit : -1}]]
    set second_key [list [regsub {\[.*} $second {}] [expr {[regexp {\[([0-9]+)\]} $second -> bit] ? $bit : -1}]]
    set by_name [string compare [lindex $first_key 0] [lindex $second_key 0]]
    expr {$by_name ? $by_name : [lindex $first_key 1] - [lindex $second_key 1]}
}
set die [$block getDieArea]
foreach name $pin_spread_segments {
    lassign [dict get $segment_spans $name] edge start end names
    set names [lsort -command bus_order $names]
    set count [llength $names]
    set step [expr {($end - $start) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along]; set layer $pin_layer_horizontal }
            east  { set location [list [microns [$die xMax]] $along]; set layer $pin_layer_horizontal }
            north { set location [list $along [microns [$die yMax]]]; set layer $pin_layer_vertical }
            south { set location [list $along [microns [$die yMin]]]; set layer $pin_layer_vertical }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "floorplan: %d pins of %s spread %.2f um apart" $count $name $step]
}

save_stage 1_floorplan
