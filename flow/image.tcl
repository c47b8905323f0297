# dde layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins, the power straps left out to keep the cells visible
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
