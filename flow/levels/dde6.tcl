# dde6 level settings, the derivative at six lanes

# top and macros, the hi rows on the 256x32
set top dde6
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Leave the outline empty to size it from the netlist; give both figures once the outline is frozen.
# Frozen at RTL freeze: the figures that 66% starting utilization gave on the frozen netlist.
set frozen_die_width 2292.00
set frozen_die_height 1527.12

# scan chains, the last on clk_reg
set scan_chain_count 14
set scan_register_chain 13

# Keep the register port's buffers beside their pins. The legalizer found no room for them in the narrow
# strip and moved them below the row's corner, so all 77 port routes turned round it.
set port_buffer_groups {reg_* register_corner}

# Aim the SRAM lead at the window's middle. Here the routed lead came out 0.08 ns under the clock stage's
# estimate (0.643 against 0.721 ns), where the base's came out over it.
set macro_clock_advance 0.80

# six threads, so that CI runs this level beside the base on 15 cores
set thread_count 6

# The register corner fills the north 220 um of the easternmost chain's strip with clk_reg flops, so
# that pixel chain can end no nearer the north edge than about 370 um
set scan_end_reach 400.0
