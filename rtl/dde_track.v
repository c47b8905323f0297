// Drift tracker

module dde_track #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 slot,
    input                 update_ok,
    input                 load_now,
    input  [15:0]         init_x,
    input  [15:0]         init_y,
    input  [7:0]          gain_mx,
    input  [3:0]          gain_ex,
    input  [7:0]          gain_my,
    input  [3:0]          gain_ey,
    input  [33*LANES-1:0] sum_x,
    input  [33*LANES-1:0] sum_y,
    output [15:0]         off_x,
    output [15:0]         off_y
);

    wire [31:0] offsets;

    genvar axis;
    genvar lane;
    genvar pair;

    generate
        for (axis = 0; axis < 2; axis = axis + 1) begin : g_axis

            // Pick the inputs of this axis
            wire        [33*LANES-1:0] sums       = (axis == 0) ? sum_x : sum_y;
            wire        [7:0]          mantissa   = (axis == 0) ? gain_mx : gain_my;
            wire        [3:0]          exponent   = (axis == 0) ? gain_ex : gain_ey;
            wire signed [15:0]         init_value = (axis == 0) ? init_x : init_y;

            // Pad the lanes to eight
            wire signed [32:0] lane_sum [0:7];

            for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
                if (lane < LANES) begin : g_used
                    assign lane_sum[lane] = sums[33*lane +: 33];
                end else begin : g_empty
                    assign lane_sum[lane] = 33'sd0;
                end
            end

            // Add the lanes in three levels
            // Pairs beyond the lane count are constant zero and get no register.
            wire signed [33:0] pair_sum [0:3];

            for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
                if (2 * pair < LANES) begin : g_add
                    reg signed [33:0] pair_q;

                    always @(posedge clk) begin
                        pair_q <= lane_sum[2*pair] + lane_sum[2*pair+1];
                    end

                    assign pair_sum[pair] = pair_q;
                end else begin : g_zero
                    assign pair_sum[pair] = 34'sd0;
                end
            end

            reg signed [34:0] quad0_q;
            reg signed [34:0] quad1_q;
            reg signed [35:0] total_q;

            always @(posedge clk) begin
                quad0_q <= pair_sum[0] + pair_sum[1];
                quad1_q <= pair_sum[2] + pair_sum[3];
                total_q <= quad0_q + quad1_q;
            end

            // Scale by the loop gain
            wire signed [8:0]  gain = {1'b0, mantissa};
            reg  signed [43:0] scaled_q;

            always @(posedge clk) begin
                scaled_q <= total_q * gain;
            end

            // Shift and saturate the step
            // Any step beyond +/-65535 moves the offset to its clamp, so the
            // step is saturated to 17 bits before the add.
            wire signed [43:0] coarse = scaled_q >>> 12;
            wire signed [43:0] fine   = coarse >>> exponent;
            wire               over   = ~fine[43] & (|fine[42:16]);
            wire               under  = fine[43] & ~(&fine[42:16]);

            reg signed [16:0] delta_q;

            always @(posedge clk) begin
                delta_q <= over ? 17'sd65535 : under ? -17'sd65536 : fine[16:0];
            end

            // Clamp to one pixel
            reg signed [15:0] offset_q;

            wire signed [17:0] moved      = {{2{offset_q[15]}}, offset_q} + {delta_q[16], delta_q};
            wire signed [15:0] moved_held = (moved > 18'sd16384) ? 16'sd16384 : (moved < -18'sd16384) ? -16'sd16384 : moved[15:0];
            wire signed [15:0] init_held  = (init_value > 16'sd16384) ? 16'sd16384 : (init_value < -16'sd16384) ? -16'sd16384 : init_value;

            // Load or update at the slot
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    offset_q <= 16'sd0;
                end else if (slot & load_now) begin
                    offset_q <= init_held;
                end else if (slot & update_ok) begin
                    offset_q <= moved_held;
                end
            end

            assign offsets[16*axis +: 16] = offset_q;
        end
    endgenerate

    assign off_x = offsets[15:0];
    assign off_y = offsets[31:16];

endmodule
