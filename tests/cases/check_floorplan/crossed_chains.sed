s/scan_out\[0\] /crossed_chain_end /g
s/scan_out\[1\] /scan_out[0] /g
s/crossed_chain_end /scan_out[1] /g
