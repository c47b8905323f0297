# dde hand-off views

source [file join [file dirname [info script]] common.tcl]

set views_dir $build_dir/../handoff
file mkdir $views_dir
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# Read one corner alone, since with several loaded every view would get the slow clock-to-output
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
if {$corner ne ""} {
    define_corners $corner
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
} else {
    read_views
}
read_db $build_dir/7_route.odb

# Take the functional constraints without the port drivers, which the chip's own drivers replace
set sdc_dir $build_dir/views
file mkdir $sdc_dir
set views_sdc {}
foreach path [list $sdc_func $sdc_scan] {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set copy $sdc_dir/[file tail $path]
    set handle [open $copy w]
    foreach line [split $text \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} { puts $handle $line }
    }
    close $handle
    lappend views_sdc $copy
}
set ::clock_tree_built 1
set ::CLK_PIX_PERIOD $flow_clk_pix_period
set ::scan_en_free 0
foreach path $views_sdc { read_sdc $path }
set_propagated_clock [all_clocks]
read_corner_parasitics $build_dir/parasitics [expr {$corner eq "" ? "" : $corner}]

if {$corner ne ""} {
    # Write this corner's timing view
    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
    puts "views: wrote $views_dir/${top}_$corner.lib"
} else {
    # Write the abstract, netlist, parasitics and constraints
    write_abstract_lef $views_dir/$top.lef
    write_verilog -remove_cells $filler_cells $views_dir/$top.v
    write_spef $views_dir/$top.spef
    write_sdc -no_timestamp $views_dir/$top.sdc
    puts "views: wrote $top.lef, .v, .spef and .sdc to $views_dir"
}
