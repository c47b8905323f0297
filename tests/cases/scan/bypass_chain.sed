s/^ assign scan_out\[10\] = .*;/ assign scan_out[10] = scan_in[10];/
