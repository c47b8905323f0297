# dde scan shift mode

# pixel clock at shift rate
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.19 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# register clock at shift rate
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.8 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Hold scan_mode high, which keeps both resets off and the macros idle during shift.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high, so every flop loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set pix_reference [at_mean_arrival clk_pix]
set reg_reference [at_mean_arrival clk_reg]

# pixel streams
set stream_inputs [get_ports {ref_l_data* ref_l_valid ref_l_sol ref_r_data* ref_r_valid ref_r_sol test_data* test_valid test_sol}]
set_input_delay {*}$pix_reference -max 2.5 $stream_inputs
set_input_delay {*}$pix_reference -min 0.0 $stream_inputs

# difference bus
set difference_outputs [get_ports {diff_data* diff_valid}]
set_output_delay {*}$pix_reference -max 3.1 $difference_outputs
set_output_delay {*}$pix_reference -min 0.0 $difference_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_reference -max 18.0 $register_inputs
set_input_delay {*}$reg_reference -min 0.0 $register_inputs
set_output_delay {*}$reg_reference -max 18.0 $register_outputs
set_output_delay {*}$reg_reference -min 0.0 $register_outputs

# resets, each on its own clock
set_input_delay {*}$pix_reference 0.0 [get_ports rst_pix_n]
set_input_delay {*}$reg_reference 0.0 [get_ports rst_reg_n]

# No chain mixes the clocks, so the only paths between them are the functional crossings, which the
# synchronizers and held copies make safe. Bound them by 6.0 ns as in functional mode, where the reason is
# given, and drop hold.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]

# The resets are asynchronous inputs that reach only the D pin of their reset synchronizer's first stage.
# Bound the wire to it by 6 ns and drop hold, which the synchronizer makes meaningless.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]
