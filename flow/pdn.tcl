# dde power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# supply nets, the macro array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid of Metal1 rails, Metal5 straps along the rows and TopMetal1 straps across them. The rails join
# TopMetal1 by stacked vias, which pass between the Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset $metal5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset $topmetal1_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross every macro's upright Metal4 supply pins with Metal5 straps, which the TopMetal1 straps join
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Make each TopMetal1 strap a pin over its whole length, since the chip's TopMetal2 feeds it wherever it crosses
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    puts "pdn: $name has $count TopMetal1 strap pins"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
