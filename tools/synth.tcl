# dde synthesis

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set tech_lef $platform/lef/sg13g2_tech.lef
set stdcell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lefs [list $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]

# A level with other macros names their views
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
    set sram_libs $::env(SYNTH_MACRO_LIBS)
    set sram_lefs $::env(SYNTH_MACRO_LEFS)
}

set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty $stdcell_lib
foreach lib $sram_libs { read_liberty $lib }
read_lef -tech $tech_lef
read_lef -library $stdcell_lef {*}$sram_lefs

# Keep the scan flops, clock gates, latches, delay cells and the dual-output flops out of mapping.
# Flops are swapped to scan flops after the floorplan, and only dfrbpq has a scan twin with the same pins.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources from the file list
set sources {}
set list_file $::env(RTL_LIST)
set list_dir [file dirname [file normalize $list_file]]
set handle [open $list_file r]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[file pathtype $line] ne "absolute" && ![file exists $line]} { set line [file join $list_dir $line] }
    lappend sources $line
}
close $handle

# Set the lane count only when one is given
set rtl_options {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
    lappend rtl_options -parameter LANES=$::env(SYNTH_LANES)
}

# Text macros of a level, such as a derivative's top name and macro wrapper
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend rtl_options -define $define }
}
read_rtl -top $top {*}$rtl_options {*}$sources

# registers as written, hierarchy kept for the area report
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_flatten_separator .

# constraints of the functional mode at the synthesis period, scan enable held
set ::CLK_PIX_PERIOD $::env(SYNTH_CLK_PIX_PERIOD)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
read_sdc -read_dir /opt/signoff $::env(SDC_SCAN)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# reports and netlists
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/$top.hier.v
write_netlist -flat -paths $out_dir/$top.v
