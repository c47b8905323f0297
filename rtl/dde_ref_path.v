// Reference path

module dde_ref_path #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,
    input                 scan_mode,
    input                 beat,
    input  [7:0]          column,
    input  [1:0]          write_buf,
    input  [12*LANES-1:0] live,
    input  [3:0]          seam6,
    input  [12*LANES-1:0] test10,
    input                 accum10,
    input                 first11,
    input                 slot,
    input                 update_ok,
    input                 load_now,
    input  [15:0]         init_x,
    input  [15:0]         init_y,
    input  [7:0]          gain_mx,
    input  [3:0]          gain_ex,
    input  [7:0]          gain_my,
    input  [3:0]          gain_ey,
    output [13*LANES-1:0] diff,
    output [15:0]         off_x,
    output [15:0]         off_y
);

    // Store and read the rows
    wire [12*LANES-1:0] row_m1;
    wire [12*LANES-1:0] row_0;
    wire [12*LANES-1:0] row_live;

    dde_linebuf #(
        .LANES (LANES)
    ) u_linebuf (
        .clk       (clk),
        .scan_mode (scan_mode),
        .beat      (beat),
        .column    (column),
        .write_buf (write_buf),
        .live      (live),
        .row_m1    (row_m1),
        .row_0     (row_0),
        .row_live  (row_live)
    );

    // Track the offsets
    wire [33*LANES-1:0] sum_x;
    wire [33*LANES-1:0] sum_y;

    dde_track #(
        .LANES (LANES)
    ) u_track (
        .clk       (clk),
        .rst_n     (rst_n),
        .slot      (slot),
        .update_ok (update_ok),
        .load_now  (load_now),
        .init_x    (init_x),
        .init_y    (init_y),
        .gain_mx   (gain_mx),
        .gain_ex   (gain_ex),
        .gain_my   (gain_my),
        .gain_ey   (gain_ey),
        .sum_x     (sum_x),
        .sum_y     (sum_y),
        .off_x     (off_x),
        .off_y     (off_y)
    );

    // Time the weight loads after the slot
    reg load_coef_q;
    reg load_group_q;
    reg load_lane_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_coef_q  <= 1'b0;
            load_group_q <= 1'b0;
            load_lane_q  <= 1'b0;
        end else begin
            load_coef_q  <= slot;
            load_group_q <= load_coef_q;
            load_lane_q  <= load_group_q;
        end
    end

    // Convert the new offsets to weights
    wire [32:0] weights;

    dde_coef u_coef (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load_coef_q),
        .step_x  (off_x[15:9]),
        .step_y  (off_y[15:9]),
        .weights (weights)
    );

    // Distribute one copy per macro row
    // Lanes 0 to 3 lie along the lo row and the rest along the hi row, so
    // each copy drives only the lanes of its own row.
    wire        group_clk;
    reg  [32:0] weights_lo_q;
    reg  [32:0] weights_hi_q;

    dde_clock_gate u_group_gate (
        .clk     (clk),
        .enable  (load_group_q),
        .scan_en (scan_en),
        .gclk    (group_clk)
    );

    always @(posedge group_clk) begin
        weights_lo_q <= weights;
        weights_hi_q <= weights;
    end

    // Interpolate and compare each lane
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            dde_lane u_lane (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .load     (load_lane_q),
                .weights  ((lane < 4) ? weights_lo_q : weights_hi_q),
                .row_m1   (row_m1[12*lane +: 12]),
                .row_0    (row_0[12*lane +: 12]),
                .row_live (row_live[12*lane +: 12]),
                .seam6    (seam6),
                .test10   (test10[12*lane +: 12]),
                .accum10  (accum10),
                .first11  (first11),
                .diff     (diff[13*lane +: 13]),
                .sum_x    (sum_x[33*lane +: 33]),
                .sum_y    (sum_y[33*lane +: 33])
            );
        end
    endgenerate

endmodule
