// RTL file list of the 6-lane derivative
rtl/dde_sync.v
rtl/dde_reset_sync.v
rtl/dde_clock_gate.v
rtl/dde_sram.v
rtl/dde_sram_narrow.v
rtl/dde_linebuf.v
rtl/dde_coef.v
rtl/dde_lane.v
rtl/dde_track.v
rtl/dde_ref_path.v
rtl/dde_input.v
rtl/dde_arbiter.v
rtl/dde_regs.v
rtl/dde_cdc.v
rtl/dde.v
