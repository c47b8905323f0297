0,/\.SCD([^)]*)/s//.SCD(scan_in[3])/
