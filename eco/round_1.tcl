# dde timing ECO, round 1

# Repair every path that misses 6.176 ns on the routed base
source [file join [file dirname [info script]] repair.tcl]
