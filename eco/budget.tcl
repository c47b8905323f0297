# dde timing at a grade's period

source [file join [file dirname [info script]] common.tcl]

# Time the routed database as sign-off does, at the period given
read_eco_start $::env(ECO_START) $::env(ECO_START_PARASITICS)
report_eco_timing $::env(ECO_ROUND_DIR) budget
puts "eco: budget timing of [file tail $::env(ECO_START)] at $eco_clk_pix_period ns written"
