# dde_lp activity annotation of the routed base

source [file join [file dirname [info script]] lp.tcl]

read_lp_start $::env(ECO_START) $::env(ECO_START_PARASITICS) $::env(LP_ACTIVITY)
puts "lp: the activity annotates the routed base"
