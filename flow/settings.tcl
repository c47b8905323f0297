# dde layout settings

# Views of the kit as the flow and sign-off read them. The platform's copies of the kit's LEF name the
# generated vias that sign-off's technology LEF knows, so a DEF from the kit's own LEF does not load there.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set corner_suffixes [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# Sign-off extracts with the kit's nominal rules and times the slow corner with 12% more capacitance and
# the fast corner with 12% less, so every timing stage of the flow scales its wires the same way.
set extraction_rules $platform/rcx_patterns.rules
set corner_capacitance_scale [dict create slow 1.12 fast 0.88]
set site CoreSite
set row_height 3.78
set site_width 0.48

# constraints
set sdc_func constraints/dde_func.sdc
set sdc_scan constraints/dde_scan.sdc
set sdc_shift constraints/dde_shift.sdc
set flow_clk_pix_period 6.430
set eco_clk_pix_period 6.176
set thread_count 8

# floorplan: outline
set target_utilization 0.66
set die_aspect 1.5
set core_margin_x [expr {42 * 0.48}]
set core_margin_y [expr {6 * 3.78}]


# floorplan: macro rows, south to north, each a pattern of the instances and their orientation
set macro_rows {
    A {*u_ref_l?u_linebuf?u_sram_lo?*u_macro MX}
    B {*u_ref_l?u_linebuf?u_sram_hi?*u_macro R0}
    C {*u_ref_r?u_linebuf?u_sram_hi?*u_macro MX}
    D {*u_ref_r?u_linebuf?u_sram_lo?*u_macro R0}
}
set macro_gap 40.32
# Space between rows B and C: the macros' NWell stripes run to their edges, and the kit's deck takes the
# stripes of two macros as different nets, so facing stripes keep 1.8 um (NW.b1) plus the 0.225 um that each
# macro's NWell reaches past its outline.
set macro_pair_space 2.25
set macro_halo 10.0
set pin_keepout 3.78
set channel_rows 6
set gap_mouth_rows 12
set channel_max_fill 0.70
set band_max_fill 0.67
set register_block_pattern u_regs.*
set register_corner_rows 20
set port_buffer_groups {}
set arbiter_pattern u_arbiter.*
set arbiter_reach_rows 0

# floorplan: pins by edge, each segment placed within a stretch of the floorplan (a band, the centre rows,
# or the ends of the north edge beside row D) from one share of its length to another
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_segments {
    ref_l   west  {ref_l_data* ref_l_valid ref_l_sol}    band_ab   0.05 0.95
    test    west  {test_data* test_valid test_sol}        centre    0.04 0.44
    clock   west  {clk_pix rst_pix_n}                     centre    0.48 0.52
    ref_r   west  {ref_r_data* ref_r_valid ref_r_sol}    band_cd   0.05 0.95
    diff    east  {diff_data* diff_valid}                 centre    0.02 0.98
    scan    north {scan_en scan_mode scan_in* scan_out*}  west_end  0.10 0.90
    reg     north {clk_reg rst_reg_n reg_*}               east_end  0.10 0.90
}

set pin_spread_segments {diff}

# layers
set min_signal_layer Metal2
set max_signal_layer Metal5

# power grid
set rail_width 0.44
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6
set macro_strap_width 2.2
set macro_strap_pitch 19.2
set macro_strap_offset 4.8

# Metal5 straps run along the rows, so each is centred between two rails (the offset is a strap's centre
# above the core's edge). A strap over a rail of the other net would block that rail's via stack to
# TopMetal1 (PDN-0179). At this offset every strap near a macro row lies over the macros or at least
# 39 um clear of their pin-edge channels, whose wiring fans out along Metal5. At 20.5 rows a strap ran
# beside each of the four channels and took the tracks that their routes needed.
set metal5_strap_width 1.6
set metal5_strap_pitch [expr {40 * $row_height}]
set metal5_strap_offset [expr {10.5 * $row_height}]

# scan flop swap
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan chains: those on clk_pix in strips by x and the last on clk_reg, each laid as two columns that
# cross the centre macro rows once each, swept in bands of two rows
set scan_columns 2
set scan_band [expr {2 * $row_height}]
set scan_end_reach 350.0
set scan_length_spread 4
# Longest chain of the routed base, which bounds shift time on the tester for every level
set scan_longest_chain 905

# placement, with the cells that repairs must not add
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
set place_density 0.66
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The global router takes back a little less of Metal4 and Metal5 than the placer assumes, which clears the
# last few overfull edges at the east ends of the centre rows
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.1 Metal5 0.1}

# clock trees, with the macro clock pins on a branch of their own that leads the registers
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.1
# The clock stage aims the SRAM lead below the middle of the specification's 0.70 to 0.90 ns, because the
# routed lead came out 0.04 to 0.10 ns over the stage's estimate. The window is wider than the step of one
# delay buffer (about 0.094 ns at the slow corner), so that the stage can't step across it and back.
set macro_clock_advance 0.75
set macro_clock_tolerance 0.05
set macro_clock_cell sg13g2_buf_8
set register_delay_cell sg13g2_buf_8

# routing, antenna diodes and fillers (fill cells alone, since decap cells break rule M1.b)
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing repair after the tree and after global routing, aimed past the base period for the ECO period
set setup_repair_margin 0.2
set hold_repair_margin 0.1

# Take the level's own settings: the base block or a derivative
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dde"}]
set level_file [file join [file dirname [info script]] levels $level.tcl]
if {![file exists $level_file]} {
    puts stderr "settings: level $level has no settings file $level_file"
    exit 1
}
source $level_file

# Read each macro's views from the platform where it has them, else from the kit
proc macro_view {master kind {corner ""}} {
    global platform sram_views corner_suffixes
    set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_[dict get $corner_suffixes $corner].lib"}]
    foreach folder [list $platform $sram_views] {
        if {[file exists $folder/$kind/$name]} { return $folder/$kind/$name }
    }
    puts stderr "settings: no $kind view of $master"
    exit 1
}
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $macro_masters {
    lappend cell_lefs [macro_view $master lef]
    dict lappend corner_libs slow [macro_view $master lib slow]
    dict lappend corner_libs fast [macro_view $master lib fast]
}
