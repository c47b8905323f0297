# dde functional mode

if {![info exists ::CLK_PIX_PERIOD]} {
    set ::CLK_PIX_PERIOD [expr {[info exists ::env(CLK_PIX_PERIOD)] ? $::env(CLK_PIX_PERIOD) : 6.430}]
}

# pixel clock
create_clock -name clk_pix -period $::CLK_PIX_PERIOD [get_ports clk_pix]
set_clock_uncertainty -setup 0.19 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# register clock
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.8 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Hold scan_mode low, so resets and macros work as in operation.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low. The layout flow sets scan_en_free to leave it open, so that shift paths get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# The settings and drift handshakes cross between the asynchronous clocks over held data, and every crossing
# flop is a synchronizer's first stage or a register enabled from one. A held set changes on the edge that
# raises its request and is taken at least two receiving periods later, behind the request's two synchronizer
# stages: over 11.5 ns at the fastest pixel clock (5.787 ns). Bound every crossing by 6.0 ns, well inside
# that, so that the held set is stable when it is taken, and drop hold, which has no meaning between the clocks.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]

# The resets are asynchronous inputs that reach only the D pin of their reset synchronizer's first stage.
# Bound the wire to it by 6.0 ns, which can delay the synchronized reset by one edge at most, far inside
# the shortest allowed reset, and drop hold, which the synchronizer makes meaningless.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]
