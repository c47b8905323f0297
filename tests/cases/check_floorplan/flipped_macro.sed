s/^\(    - u_ref_l.u_linebuf.u_sram_hi1.u_macro RM_IHPSG13_1P_256x[0-9]*_c2_bm_bist .* ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
