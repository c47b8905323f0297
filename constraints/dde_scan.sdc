# dde scan ports

source /opt/signoff/sdc.tcl
set pix_reference [at_mean_arrival clk_pix]
set reg_reference [at_mean_arrival clk_reg]

# Count the chains from the scan ports, the last of them on clk_reg
set scan_chain_count [llength [get_ports scan_in*]]
set register_chain [expr {$scan_chain_count - 1}]
set pix_scan_input_names {}
set pix_scan_output_names {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend pix_scan_input_names "scan_in\[$chain\]"
    lappend pix_scan_output_names "scan_out\[$chain\]"
}

# chains on clk_pix
set pix_scan_inputs [get_ports $pix_scan_input_names]
set pix_scan_outputs [get_ports $pix_scan_output_names]
set_input_delay {*}$pix_reference -max 2.0 $pix_scan_inputs
set_input_delay {*}$pix_reference -min 0.0 $pix_scan_inputs
set_output_delay {*}$pix_reference -max 2.0 $pix_scan_outputs
set_output_delay {*}$pix_reference -min 0.0 $pix_scan_outputs

# last chain on clk_reg
set_input_delay {*}$reg_reference -max 2.0 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$reg_reference -min 0.0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$reg_reference -max 2.0 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$reg_reference -min 0.0 [get_ports "scan_out\[$register_chain\]"]

# scan controls, which reach registers of both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$pix_reference -max 2.0 $scan_controls
set_input_delay {*}$pix_reference -min 0.0 $scan_controls
set_input_delay {*}$reg_reference -max 2.0 -add_delay $scan_controls
set_input_delay {*}$reg_reference -min 0.0 -add_delay $scan_controls
