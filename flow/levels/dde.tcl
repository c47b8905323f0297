# dde level settings

# top and macros
set top dde
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}

# Leave the outline empty to size it from the netlist; give both figures once the outline is frozen.
# Frozen at RTL freeze: the figures that 66% starting utilization gave on the frozen netlist.
set frozen_die_width 2567.52
set frozen_die_height 1712.34

# scan chains, the last on clk_reg
set scan_chain_count 17
set scan_register_chain 16
