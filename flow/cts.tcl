# dde clock trees

source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
read_constraints $flow_clk_pix_period
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# Take the macro clock pins off the clock net. They get a shallower branch of their own once the
# registers' tree stands, since the tree builder would balance them with the registers.
set macro_clock_pins {}
foreach inst [find_instances $macro_masters *] {
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    lappend macro_clock_pins $pin
}

# Root the pixel clock tree just north of the centre rows, at the core's middle in x
set core [$block getCoreArea]
set rows [macro_row_boxes]
set root_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set root_y [expr {[lindex [dict get $rows C] 3] + $pin_keepout + $channel_rows * $row_height + 2 * $row_height}]
set root [insert_buffer -buffer_cell $clock_root_cell -net clk_pix -location [list $root_x $root_y] \
    -buffer_name clk_pix_root -net_name clk_pix_root]

# Keep the root whole through the tree build
# A copy of the root would carry part of the registers past the delay buffers that set the macro advance.
set_dont_touch $root

# Build both trees, the leaves within IHP's fanout limit of 8
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_cell -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew
file mkdir $build_dir/reports
report_cts -out_file $build_dir/reports/cts.rpt
unset_dont_touch $root
set root_net ""
foreach inst [$block getInsts] {
    if {[string match clk_pix_root* [$inst getName]]} { set root_net [[$inst findITerm A] getNet] }
}
if {$root_net eq ""} {
    puts stderr "cts: the root buffer is gone"
    exit 1
}

# Hang the macros on a branch from the root's input, one buffer for each macro row
set macro_net [odb::dbNet_create $block clk_pix_macros]
$macro_net setSigType CLOCK
foreach pin $macro_clock_pins { $pin connect $macro_net }
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_cell] clk_pix_macro_branch]
$branch setLocation [um $root_x] [um $root_y]
$branch setPlacementStatus PLACED
[$branch findITerm A] connect $root_net
[$branch findITerm X] connect $macro_net
global_connect
foreach {row entry} $macro_rows {
    set pins {}
    foreach inst [find_instances $macro_masters [lindex $entry 0]] { lappend pins "[$inst getName]/A_CLK" }
    lassign [dict get $rows $row] x0 y0 x1 y1
    set y [expr {[lindex $entry 1] eq "R0" ? $y0 - $pin_keepout - ($channel_rows + 1) * $row_height : $y1 + $pin_keepout + ($channel_rows + 1) * $row_height}]
    insert_buffer -buffer_cell $macro_clock_cell -load_pins [get_pins $pins] -location [list [expr {($x0 + $x1) / 2}] $y] \
        -buffer_name clk_pix_macro_row_$row -net_name clk_pix_macro_row_$row
}

# Delay the macro branch one buffer at a time until the macros lead the registers' mean by the advance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc macro_lead {} {
    global macro_clock_pins
    set sum 0.0
    foreach pin $macro_clock_pins {
        set sum [expr {$sum + [clock_arrival [get_pins [[$pin getInst] getName]/A_CLK] slow]}]
    }
    expr {[register_mean_arrival clk_pix slow] - $sum / [llength $macro_clock_pins]}
}
set lead [macro_lead]
set added 0
set added_registers 0

# Steer the lead into the advance's window one delay buffer at a time. A lead over the window delays the
# macro branch. A lead short of it delays the registers' side: every load of the root's input net but the
# macro branch moves behind one more buffer. One register-side buffer can overshoot, so both run in turn.
while {$added + $added_registers < 16} {
    if {$lead > $macro_clock_advance + $macro_clock_tolerance} {
        insert_buffer -buffer_cell $macro_clock_cell -net clk_pix_macros -location [list $root_x $root_y] \
            -buffer_name clk_pix_macro_delay -net_name clk_pix_macro_delay
        incr added
    } elseif {$lead < $macro_clock_advance - $macro_clock_tolerance} {
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[$inst getName] eq "clk_pix_macro_branch"} continue
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        set name clk_pix_register_delay_$added_registers
        set delay [insert_buffer -buffer_cell $register_delay_cell -load_pins [get_pins $loads] \
            -location [list $root_x $root_y] -buffer_name $name -net_name $name]
        set delay_inst [$block findInst [get_full_name $delay]]
        if {$delay_inst eq "NULL" || $delay_inst eq ""} {
            puts stderr "cts: delay buffer $name is not in the block"
            exit 1
        }
        set root_net [[$delay_inst findITerm X] getNet]
        incr added_registers
    } else {
        break
    }
    estimate_parasitics -placement
    set lead [macro_lead]
    puts [format "cts: lead %.3f ns after %d macro-side and %d register-side delay buffers" $lead $added $added_registers]
}
puts [format "cts: macros lead the register mean by %.3f ns at the slow corner after %d delay buffers on the macro branch and %d ahead of the registers' root (aim %.3f)" \
    $lead $added $added_registers $macro_clock_advance]
detailed_placement

# Time the trees as built: port delays now count from the mean register arrival
set ::clock_tree_built 1
read_constraints $flow_clk_pix_period
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast one, with the flow's margins
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 5_cts
