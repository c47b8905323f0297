# dde hand-off views

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set database $::env(VIEWS_DB)
set spef_dir $::env(VIEWS_SPEF_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
file mkdir $views_dir

# Each corner's Liberty and the SPEF file that it is timed on
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters { lappend typ_libs [macro_view $master lib typ] }
set view_corner_libs [dict create slow [dict get $corner_libs slow] typ $typ_libs fast [dict get $corner_libs fast]]
set view_corner_spef [dict create slow slow typ nominal fast fast]

# Read one corner alone, since with several loaded every view would get the slow clock-to-output
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
if {$corner ne ""} {
    define_corners $corner
    foreach lib [dict get $view_corner_libs $corner] { read_liberty -corner $corner $lib }
} else {
    read_views
}
read_db $database

# Take the mode's constraints without the port drivers, which the chip's own drivers replace
set mode [expr {$view eq "sdc_shift" ? "shift" : "func"}]
set sdc_dir $views_dir/sdc_source
file mkdir $sdc_dir
set views_sdc {}
foreach path [list [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}] $sdc_scan] {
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
set ::CLK_PIX_PERIOD [expr {[info exists ::env(VIEWS_PERIOD)] ? $::env(VIEWS_PERIOD) : $flow_clk_pix_period}]
set ::scan_en_free 0
foreach path $views_sdc { read_sdc $path }
set_propagated_clock [all_clocks]

switch $view {
    lib {
        # Write this corner's timing view on its own parasitics
        read_spef $spef_dir/[dict get $view_corner_spef $corner].spef
        write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
        puts "views: wrote $views_dir/${top}_$corner.lib"
    }
    sdc_shift {
        write_sdc -no_timestamp $views_dir/${top}_shift.sdc
        puts "views: wrote $views_dir/${top}_shift.sdc"
    }
    default {
        # Write the abstract, netlist, parasitics by corner and the functional constraints
        write_abstract_lef $views_dir/$top.lef
        write_verilog -remove_cells $filler_cells $views_dir/$top.v
        dict for {name spef} $view_corner_spef {
            file copy -force $spef_dir/$spef.spef $views_dir/${top}_$name.spef
        }
        write_sdc -no_timestamp $views_dir/${top}_func.sdc
        puts "views: wrote $top.lef, .v, the SPEF of each corner and ${top}_func.sdc to $views_dir"
    }
}
