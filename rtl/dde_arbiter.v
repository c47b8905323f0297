// Difference arbiter

module dde_arbiter #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input  [13*LANES-1:0] diff_l,
    input  [13*LANES-1:0] diff_r,
    input                 valid11,
    input  [3:0]          seam11,
    input  [11:0]         thr_bright,
    input  [11:0]         thr_dark,
    input  [3:0]          seam_mask,
    output [14*LANES-1:0] diff_data,
    output                diff_valid
);

    // Take both differences at the east edge
    reg [13*LANES-1:0] left12_q;
    reg [13*LANES-1:0] right12_q;
    reg [3:0]          seam12_q;
    reg                valid12_q;
    reg                valid13_q;
    reg                valid14_q;

    always @(posedge clk) begin
        left12_q  <= diff_l;
        right12_q <= diff_r;
        seam12_q  <= seam11;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid12_q <= 1'b0;
            valid13_q <= 1'b0;
            valid14_q <= 1'b0;
        end else begin
            valid12_q <= valid11;
            valid13_q <= valid12_q;
            valid14_q <= valid13_q;
        end
    end

    // Mask the seam columns
    wire masked = |(seam12_q & seam_mask);

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

            // Keep the smaller difference of one sign
            wire signed [12:0] left   = left12_q[13*lane +: 13];
            wire signed [12:0] right  = right12_q[13*lane +: 13];
            wire               both_p = ~left[12] & (|left) & ~right[12] & (|right);
            wire               both_n = left[12] & right[12];
            wire               less   = left < right;
            wire signed [12:0] lower  = less ? left : right;
            wire signed [12:0] upper  = less ? right : left;
            wire signed [12:0] pick   = both_p ? lower : both_n ? upper : 13'sd0;

            reg signed [12:0] e13_q;

            always @(posedge clk) begin
                e13_q <= masked ? 13'sd0 : pick;
            end

            // Compare against the thresholds
            wire        [12:0] minus_e = -e13_q;
            wire               bright  = ~e13_q[12] & (e13_q[11:0] > thr_bright);
            wire               dark    = e13_q[12] & (minus_e > {1'b0, thr_dark});

            reg [13:0] out14_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    out14_q <= 14'd0;
                end else if (valid13_q) begin
                    out14_q <= {bright | dark, e13_q};
                end else begin
                    out14_q <= 14'd0;
                end
            end

            assign diff_data[14*lane +: 14] = out14_q;
        end
    endgenerate

    assign diff_valid = valid14_q;

endmodule
