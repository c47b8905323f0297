// Die-to-die difference engine

// Level settings, given by a derivative's design file
`ifndef DDE_LANES
`define DDE_LANES 8
`endif
`ifndef DDE_SCAN_CHAINS
`define DDE_SCAN_CHAINS 17
`endif

// Name the module after its level
`ifdef DDE6
module dde6 #(
`else
module dde #(
`endif
    parameter LANES       = `DDE_LANES,
    parameter SCAN_CHAINS = `DDE_SCAN_CHAINS
) (
    input                 clk_pix,
    input                 rst_pix_n,
    input  [12*LANES-1:0] ref_l_data,
    input                 ref_l_valid,
    input                 ref_l_sol,
    input  [12*LANES-1:0] ref_r_data,
    input                 ref_r_valid,
    input                 ref_r_sol,
    input  [12*LANES-1:0] test_data,
    input                 test_valid,
    input                 test_sol,
    output [14*LANES-1:0] diff_data,
    output                diff_valid,
    input                 clk_reg,
    input                 rst_reg_n,
    input                 reg_req,
    input                 reg_write,
    input  [7:0]          reg_addr,
    input  [31:0]         reg_wdata,
    output                reg_ack,
    output [31:0]         reg_rdata,
    input                 scan_en,
    input                 scan_mode,
    input  [SCAN_CHAINS-1:0] scan_in,
    output [SCAN_CHAINS-1:0] scan_out
);

    // Synchronize the resets
    wire rst_pix_int_n;
    wire rst_reg_int_n;

    dde_reset_sync u_rst_pix_sync (
        .clk       (clk_pix),
        .rst_in_n  (rst_pix_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_pix_int_n)
    );

    dde_reset_sync u_rst_reg_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_reg_int_n)
    );

    // Take the streams and time the line
    wire [12*LANES-1:0] live_l;
    wire [12*LANES-1:0] live_r;
    wire                beat;
    wire [7:0]          column;
    wire [1:0]          write_buf;
    wire [3:0]          seam6;
    wire [12*LANES-1:0] test10;
    wire                accum10;
    wire                first11;
    wire                valid11;
    wire [3:0]          seam11;
    wire                slot;
    wire                update_ok;
    wire                snap;
    wire                line_primed;
    wire [5:0]          events;

    dde_input #(
        .LANES (LANES)
    ) u_input (
        .clk         (clk_pix),
        .rst_n       (rst_pix_int_n),
        .ref_l_data  (ref_l_data),
        .ref_l_valid (ref_l_valid),
        .ref_l_sol   (ref_l_sol),
        .ref_r_data  (ref_r_data),
        .ref_r_valid (ref_r_valid),
        .ref_r_sol   (ref_r_sol),
        .test_data   (test_data),
        .test_valid  (test_valid),
        .test_sol    (test_sol),
        .live_l      (live_l),
        .live_r      (live_r),
        .beat        (beat),
        .column      (column),
        .write_buf   (write_buf),
        .seam6       (seam6),
        .test10      (test10),
        .accum10     (accum10),
        .first11     (first11),
        .valid11     (valid11),
        .seam11      (seam11),
        .slot        (slot),
        .update_ok   (update_ok),
        .snap        (snap),
        .line_primed (line_primed),
        .events      (events)
    );

    // Take the active settings
    wire [11:0] act_thr_bright;
    wire [11:0] act_thr_dark;
    wire [7:0]  act_gain_mx;
    wire [3:0]  act_gain_ex;
    wire [7:0]  act_gain_my;
    wire [3:0]  act_gain_ey;
    wire [3:0]  act_seam_mask;
    wire        load_now;
    wire [15:0] init_lx;
    wire [15:0] init_ly;
    wire [15:0] init_rx;
    wire [15:0] init_ry;

    // Interpolate both references
    wire [13*LANES-1:0] diff_l;
    wire [13*LANES-1:0] diff_r;
    wire [15:0]         off_lx;
    wire [15:0]         off_ly;
    wire [15:0]         off_rx;
    wire [15:0]         off_ry;

    dde_ref_path #(
        .LANES (LANES)
    ) u_ref_l (
        .clk       (clk_pix),
        .rst_n     (rst_pix_int_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .beat      (beat),
        .column    (column),
        .write_buf (write_buf),
        .live      (live_l),
        .seam6     (seam6),
        .test10    (test10),
        .accum10   (accum10),
        .first11   (first11),
        .slot      (slot),
        .update_ok (update_ok),
        .load_now  (load_now),
        .init_x    (init_lx),
        .init_y    (init_ly),
        .gain_mx   (act_gain_mx),
        .gain_ex   (act_gain_ex),
        .gain_my   (act_gain_my),
        .gain_ey   (act_gain_ey),
        .diff      (diff_l),
        .off_x     (off_lx),
        .off_y     (off_ly)
    );

    dde_ref_path #(
        .LANES (LANES)
    ) u_ref_r (
        .clk       (clk_pix),
        .rst_n     (rst_pix_int_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .beat      (beat),
        .column    (column),
        .write_buf (write_buf),
        .live      (live_r),
        .seam6     (seam6),
        .test10    (test10),
        .accum10   (accum10),
        .first11   (first11),
        .slot      (slot),
        .update_ok (update_ok),
        .load_now  (load_now),
        .init_x    (init_rx),
        .init_y    (init_ry),
        .gain_mx   (act_gain_mx),
        .gain_ex   (act_gain_ex),
        .gain_my   (act_gain_my),
        .gain_ey   (act_gain_ey),
        .diff      (diff_r),
        .off_x     (off_rx),
        .off_y     (off_ry)
    );

    // Arbitrate and drive the output
    dde_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk        (clk_pix),
        .rst_n      (rst_pix_int_n),
        .diff_l     (diff_l),
        .diff_r     (diff_r),
        .valid11    (valid11),
        .seam11     (seam11),
        .thr_bright (act_thr_bright),
        .thr_dark   (act_thr_dark),
        .seam_mask  (act_seam_mask),
        .diff_data  (diff_data),
        .diff_valid (diff_valid)
    );

    // Serve the register port
    wire [11:0] set_thr_bright;
    wire [11:0] set_thr_dark;
    wire [7:0]  set_gain_mx;
    wire [3:0]  set_gain_ex;
    wire [7:0]  set_gain_my;
    wire [3:0]  set_gain_ey;
    wire [15:0] set_init_lx;
    wire [15:0] set_init_ly;
    wire [15:0] set_init_rx;
    wire [15:0] set_init_ry;
    wire [3:0]  set_seam_mask;
    wire        apply_pulse;
    wire        apply_load;
    wire        apply_pending;
    wire        load_pending;
    wire [15:0] drift_lx;
    wire [15:0] drift_ly;
    wire [15:0] drift_rx;
    wire [15:0] drift_ry;
    wire        drift_valid;
    wire [15:0] drift_count;
    wire        snap_primed;
    wire [5:0]  event_pulse;
    wire        pix_in_reset;

    dde_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk_reg        (clk_reg),
        .rst_n          (rst_reg_int_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .set_thr_bright (set_thr_bright),
        .set_thr_dark   (set_thr_dark),
        .set_gain_mx    (set_gain_mx),
        .set_gain_ex    (set_gain_ex),
        .set_gain_my    (set_gain_my),
        .set_gain_ey    (set_gain_ey),
        .set_init_lx    (set_init_lx),
        .set_init_ly    (set_init_ly),
        .set_init_rx    (set_init_rx),
        .set_init_ry    (set_init_ry),
        .set_seam_mask  (set_seam_mask),
        .apply_pulse    (apply_pulse),
        .apply_load     (apply_load),
        .apply_pending  (apply_pending),
        .load_pending   (load_pending),
        .drift_lx       (drift_lx),
        .drift_ly       (drift_ly),
        .drift_rx       (drift_rx),
        .drift_ry       (drift_ry),
        .drift_valid    (drift_valid),
        .drift_count    (drift_count),
        .snap_primed    (snap_primed),
        .event_pulse    (event_pulse),
        .pix_in_reset   (pix_in_reset)
    );

    // Cross settings and drift between the clocks
    dde_cdc #(
        .LANES (LANES)
    ) u_cdc (
        .clk_reg        (clk_reg),
        .rst_reg_n      (rst_reg_int_n),
        .set_thr_bright (set_thr_bright),
        .set_thr_dark   (set_thr_dark),
        .set_gain_mx    (set_gain_mx),
        .set_gain_ex    (set_gain_ex),
        .set_gain_my    (set_gain_my),
        .set_gain_ey    (set_gain_ey),
        .set_init_lx    (set_init_lx),
        .set_init_ly    (set_init_ly),
        .set_init_rx    (set_init_rx),
        .set_init_ry    (set_init_ry),
        .set_seam_mask  (set_seam_mask),
        .apply_pulse    (apply_pulse),
        .apply_load     (apply_load),
        .apply_pending  (apply_pending),
        .load_pending   (load_pending),
        .drift_lx       (drift_lx),
        .drift_ly       (drift_ly),
        .drift_rx       (drift_rx),
        .drift_ry       (drift_ry),
        .drift_valid    (drift_valid),
        .drift_count    (drift_count),
        .snap_primed    (snap_primed),
        .event_pulse    (event_pulse),
        .pix_in_reset   (pix_in_reset),
        .clk_pix        (clk_pix),
        .rst_pix_n      (rst_pix_int_n),
        .scan_en        (scan_en),
        .slot           (slot),
        .act_thr_bright (act_thr_bright),
        .act_thr_dark   (act_thr_dark),
        .act_gain_mx    (act_gain_mx),
        .act_gain_ex    (act_gain_ex),
        .act_gain_my    (act_gain_my),
        .act_gain_ey    (act_gain_ey),
        .act_seam_mask  (act_seam_mask),
        .load_now       (load_now),
        .init_lx        (init_lx),
        .init_ly        (init_ly),
        .init_rx        (init_rx),
        .init_ry        (init_ry),
        .snap           (snap),
        .off_lx         (off_lx),
        .off_ly         (off_ly),
        .off_rx         (off_rx),
        .off_ry         (off_ry),
        .line_primed    (line_primed),
        .event_in       (events)
    );

    // Tie off scan until insertion
    wire [SCAN_CHAINS-1:0] scan_in_unused = scan_in;

    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
