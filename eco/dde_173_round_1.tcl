# dde_173 timing ECO, round 1

# Repair every path that misses 5.787 ns on the ECO revision's last round. At that period only the lane
# products and sums fail, none through a weight net or an SRAM read-data net, so sizing, buffering and
# copies of drivers serve without a new net topology.
source [file join [file dirname [info script]] repair.tcl]
