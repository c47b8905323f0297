# dde scan ports

source /opt/signoff/sdc.tcl
set pix_reference [at_mean_arrival clk_pix]
set reg_reference [at_mean_arrival clk_reg]

# chains 0 to 15 on clk_pix
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$pix_reference -max 2.0 $pix_scan_inputs
set_input_delay {*}$pix_reference -min 0.0 $pix_scan_inputs
set_output_delay {*}$pix_reference -max 2.0 $pix_scan_outputs
set_output_delay {*}$pix_reference -min 0.0 $pix_scan_outputs

# chain 16 on clk_reg
set_input_delay {*}$reg_reference -max 2.0 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_reference -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_reference -max 2.0 [get_ports {scan_out[16]}]
set_output_delay {*}$reg_reference -min 0.0 [get_ports {scan_out[16]}]

# scan controls, which reach registers of both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$pix_reference -max 2.0 $scan_controls
set_input_delay {*}$pix_reference -min 0.0 $scan_controls
set_input_delay {*}$reg_reference -max 2.0 -add_delay $scan_controls
set_input_delay {*}$reg_reference -min 0.0 -add_delay $scan_controls
