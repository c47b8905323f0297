# Self-test constraints: diff_valid left without its output delay

# Remove the output delay of one port, so that exactly one endpoint is unconstrained
unset_output_delay -clock clk_pix [get_ports diff_valid]
