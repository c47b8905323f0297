# dde parasitic extraction

source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(EXTRACT_DEF)
set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir

# Read the routed layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_dir/nominal.spef

# Write each corner's copy with its capacitance scale, as sign-off times the corners
set input [open $spef_dir/nominal.spef]
set text [read $input]
close $input
dict for {corner scale} $corner_capacitance_scale {
    set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
        puts stderr "extract: no capacitance unit line in $spef_dir/nominal.spef"
        exit 1
    }
    set output [open $spef_dir/$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    puts "extract: wrote $spef_dir/$corner.spef with capacitance times $scale"
}
