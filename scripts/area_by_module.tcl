# Area by module

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh area_by_module.tcl NETLIST TOP REPORT LIBERTY..."
    exit 2
}
lassign $argv netlist top report
set liberty_files [lrange $argv 3 end]

# Read cell areas from Liberty
set area [dict create]
foreach path $liberty_files {
    puts "area_by_module: reading $path"
    set handle [open $path r]
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            if {![dict exists $area $cell]} { dict set area $cell $value }
            set cell ""
        }
    }
    close $handle
}
if {![dict size $area]} {
    puts stderr "area_by_module: no cell areas found"
    exit 1
}

# Scan flops replace every plain flop, so the layout area counts each flop at its scan twin's area
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Read module bodies
puts "area_by_module: reading $netlist"
set handle [open $netlist r]
set module ""
set modules [dict create]
set keywords {input output inout wire reg assign module endmodule supply0 supply1 tri}
while {[gets $handle line] >= 0} {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
        set module $name
        dict set modules $module {}
        continue
    }
    if {[regexp {^endmodule} $line]} {
        set module ""
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($} $line -> type instance]} {
        if {$type in $keywords} continue
        dict lappend modules $module [list $type [string trimleft $instance \\]]
    }
}
close $handle
if {![dict exists $modules $top]} {
    puts stderr "area_by_module: top module $top not found in $netlist"
    exit 1
}

# Count one module's own cells
proc own_counts {module} {
    global modules area scan_twin
    set counts [dict create cells 0 buffers 0 flops 0 ties 0 macros 0 area 0.0 scan_area 0.0 macro_area 0.0]
    foreach entry [dict get $modules $module] {
        lassign $entry type instance
        if {[dict exists $modules $type]} continue
        if {![dict exists $area $type]} {
            puts stderr "area_by_module: no area for cell $type ($module/$instance)"
            exit 1
        }
        set cell_area [dict get $area $type]
        if {[string match RM_IHPSG13_* $type]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $cell_area}]
            continue
        }
        if {[string match sg13g2_buf_* $type]} {
            dict incr counts buffers
            continue
        }
        dict incr counts cells
        set layout_area $cell_area
        if {[dict exists $scan_twin $type]} {
            dict incr counts flops
            set layout_area [dict get $area [dict get $scan_twin $type]]
        }
        if {[string match sg13g2_tie* $type]} { dict incr counts ties }
        dict set counts area [expr {[dict get $counts area] + $cell_area}]
        dict set counts scan_area [expr {[dict get $counts scan_area] + $layout_area}]
    }
    return $counts
}

proc add_counts {sum counts} {
    dict for {key value} $counts { dict set sum $key [expr {[dict get $sum $key] + $value}] }
    return $sum
}

# Walk the instance tree, totals include the levels below
set rows {}
set by_module [dict create]
proc walk {module path depth} {
    global modules rows by_module
    set total [own_counts $module]
    set children {}
    foreach entry [dict get $modules $module] {
        lassign $entry type instance
        if {[dict exists $modules $type]} { lappend children [list $type $instance] }
    }
    set index [llength $rows]
    lappend rows {}
    foreach child [lsort -index 1 $children] {
        lassign $child type instance
        set total [add_counts $total [walk $type "$path/$instance" [expr {$depth + 1}]]]
    }
    set name [regsub {\$[0-9]+$} $module {}]
    lset rows $index [list $path $name $depth $total]
    if {![dict exists $by_module $name]} {
        dict set by_module $name [dict create instances 0 counts [own_counts $module]]
        dict set by_module $name counts [dict map {key value} [dict get $by_module $name counts] { expr {0} }]
    }
    dict set by_module $name instances [expr {[dict get $by_module $name instances] + 1}]
    dict set by_module $name counts [add_counts [dict get $by_module $name counts] $total]
    return $total
}
set design [walk $top $top 0]

# Write the report
set out [open $report w]
puts $out "Area by module of $top (synthesis netlist)"
puts $out ""
puts $out "Buffers are left out of cells and area, tie cells are counted. The layout column counts every flop"
puts $out "at the area of its scan twin. Areas in um2, each level including the levels below."
puts $out ""
set format "%-44s %-16s %8s %7s %6s %13s %13s"
puts $out [format $format instance module cells flops ties area layout_area]
foreach row $rows {
    lassign $row path name depth counts
    set label "[string repeat {  } $depth][lindex [split $path /] end]"
    puts $out [format $format $label $name [dict get $counts cells] [dict get $counts flops] [dict get $counts ties] \
        [format %.1f [dict get $counts area]] [format %.1f [dict get $counts scan_area]]]
}
puts $out ""
puts $out [format "%-16s %9s %8s %7s %6s %13s %13s" module instances cells flops ties area layout_area]
foreach name [lsort [dict keys $by_module]] {
    set counts [dict get $by_module $name counts]
    puts $out [format "%-16s %9d %8d %7d %6d %13.1f %13.1f" $name [dict get $by_module $name instances] \
        [dict get $counts cells] [dict get $counts flops] [dict get $counts ties] [dict get $counts area] [dict get $counts scan_area]]
}
puts $out ""
puts $out [format "standard cells without buffers  %8d" [dict get $design cells]]
puts $out [format "buffers left out                %8d" [dict get $design buffers]]
puts $out [format "flops                           %8d" [dict get $design flops]]
puts $out [format "tie cells                       %8d" [dict get $design ties]]
puts $out [format "macros                          %8d" [dict get $design macros]]
puts $out [format "standard-cell area              %12.1f um2" [dict get $design area]]
puts $out [format "standard-cell area, scan flops  %12.1f um2" [dict get $design scan_area]]
puts $out [format "macro area                      %12.1f um2" [dict get $design macro_area]]
close $out
puts "area_by_module: [dict get $design cells] cells, [format %.0f [dict get $design area]] um2 without buffers, written to $report"
