// Interpolation lane

module dde_lane (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                load,
    input         [32:0] weights,
    input         [11:0] row_m1,
    input         [11:0] row_0,
    input         [11:0] row_live,
    input         [3:0]  seam6,
    input         [11:0] test10,
    input                accum10,
    input                first11,
    output signed [12:0] diff,
    output signed [32:0] sum_x,
    output signed [32:0] sum_y
);

    // Copy the column flags into the lane
    // Each lane keeps its own copy, so that no flag drives the muxes of
    // every lane in the band within one cycle.
    reg [3:0] seam7_q;
    reg       accum11_q;
    reg       first12_q;

    always @(posedge clk) begin
        seam7_q <= seam6;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accum11_q <= 1'b0;
            first12_q <= 1'b0;
        end else begin
            accum11_q <= accum10;
            first12_q <= first11;
        end
    end

    // Hold this line's weights
    wire        weight_clk;
    reg  [32:0] weights_q;

    dde_clock_gate u_weight_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (weight_clk)
    );

    always @(posedge weight_clk) begin
        weights_q <= weights;
    end

    wire       pair_low = weights_q[32];
    wire [5:0] phase_y  = weights_q[31:26];
    wire [1:0] shift_x  = weights_q[25:24];
    wire [3:0] mag_m1   = weights_q[23:20];
    wire [7:0] coef_0   = weights_q[19:12];
    wire [7:0] coef_p1  = weights_q[11:4];
    wire [3:0] mag_p2   = weights_q[3:0];

    // Pick the row pair
    wire        [11:0] pixel_a = pair_low ? row_m1 : row_0;
    wire        [11:0] pixel_b = pair_low ? row_0 : row_live;
    wire signed [12:0] wide_a  = {1'b0, pixel_a};
    wire signed [12:0] wide_b  = {1'b0, pixel_b};

    reg        [11:0] a4_q;
    reg signed [12:0] gy4_q;

    always @(posedge clk) begin
        a4_q  <= pixel_a;
        gy4_q <= wide_b - wide_a;
    end

    // Interpolate vertically
    // The sum is taken modulo 2^17; the result always lies in 0 to 131040.
    wire signed [16:0] base_a   = {a4_q, 5'b0};
    wire signed [6:0]  weight_y = {1'b0, phase_y};
    wire signed [16:0] vertical = base_a + gy4_q * weight_y;

    reg [16:0] v_p2_q;
    reg [16:0] v_p1_q;
    reg [16:0] v_0_q;
    reg [16:0] v_m1_q;
    reg [16:0] v_m2_q;

    always @(posedge clk) begin
        v_p2_q <= vertical;
        v_p1_q <= v_p2_q;
        v_0_q  <= v_p1_q;
        v_m1_q <= v_0_q;
        v_m2_q <= v_m1_q;
    end

    // Replace taps beyond the lane edge
    wire at_col0   = seam7_q[0];
    wire at_col1   = seam7_q[1];
    wire at_col254 = seam7_q[2];
    wire at_col255 = seam7_q[3];

    wire [16:0] edge_m2 = at_col0 ? v_0_q : at_col1 ? v_m1_q : v_m2_q;
    wire [16:0] edge_m1 = at_col0 ? v_0_q : v_m1_q;
    wire [16:0] edge_p1 = at_col255 ? v_0_q : v_p1_q;
    wire [16:0] edge_p2 = at_col255 ? v_0_q : at_col254 ? v_p1_q : v_p2_q;

    // Select the taps by the integer shift
    // At a shift of +1 the phase is 0, so the fourth tap has no weight.
    wire shift_neg = shift_x[1];
    wire shift_pos = shift_x[0] & ~shift_x[1];

    wire [16:0] tap_m1 = shift_neg ? edge_m2 : shift_pos ? v_0_q : edge_m1;
    wire [16:0] tap_0  = shift_neg ? edge_m1 : shift_pos ? edge_p1 : v_0_q;
    wire [16:0] tap_p1 = shift_neg ? v_0_q : shift_pos ? edge_p2 : edge_p1;
    wire [16:0] tap_p2 = shift_neg ? edge_p1 : edge_p2;

    // Form the x gradient
    wire signed [17:0] grad_plus  = {1'b0, edge_p1};
    wire signed [17:0] grad_minus = {1'b0, edge_m1};
    wire signed [17:0] grad_span  = grad_plus - grad_minus;
    wire signed [11:0] grad_x;
    wire        [5:0]  grad_fraction_unused;

    assign {grad_x, grad_fraction_unused} = grad_span;

    reg        [16:0] tap_m1_q;
    reg        [16:0] tap_0_q;
    reg        [16:0] tap_p1_q;
    reg        [16:0] tap_p2_q;
    reg signed [11:0] gx8_q;

    always @(posedge clk) begin
        tap_m1_q <= tap_m1;
        tap_0_q  <= tap_0;
        tap_p1_q <= tap_p1;
        tap_p2_q <= tap_p2;
        gx8_q    <= grad_x;
    end

    // Weight the taps
    reg [20:0] prod_m1_q;
    reg [24:0] prod_0_q;
    reg [24:0] prod_p1_q;
    reg [20:0] prod_p2_q;

    always @(posedge clk) begin
        prod_m1_q <= tap_m1_q * mag_m1;
        prod_0_q  <= tap_0_q * coef_0;
        prod_p1_q <= tap_p1_q * coef_p1;
        prod_p2_q <= tap_p2_q * mag_p2;
    end

    // Sum, round and clamp
    wire signed [26:0] part_m1   = {6'b0, prod_m1_q};
    wire signed [26:0] part_0    = {2'b0, prod_0_q};
    wire signed [26:0] part_p1   = {2'b0, prod_p1_q};
    wire signed [26:0] part_p2   = {6'b0, prod_p2_q};
    wire signed [26:0] cubic     = part_0 + part_p1 - part_m1 - part_p2 + 27'sd2048;
    wire signed [26:0] cubic_int = cubic >>> 12;

    wire [11:0] ref_pixel = cubic_int[26] ? 12'd0 : (|cubic_int[25:12]) ? 12'd4095 : cubic_int[11:0];

    reg [11:0] r10_q;

    always @(posedge clk) begin
        r10_q <= ref_pixel;
    end

    // Subtract from the test pixel
    wire signed [12:0] wide_test = {1'b0, test10};
    wire signed [12:0] wide_ref  = {1'b0, r10_q};

    reg signed [12:0] diff11_q;

    always @(posedge clk) begin
        diff11_q <= wide_test - wide_ref;
    end

    // Delay the gradients to the difference
    reg signed [11:0] gx9_q;
    reg signed [11:0] gx10_q;
    reg signed [11:0] gx11_q;
    reg signed [12:0] gy5_q;
    reg signed [12:0] gy6_q;
    reg signed [12:0] gy7_q;
    reg signed [12:0] gy8_q;
    reg signed [12:0] gy9_q;
    reg signed [12:0] gy10_q;
    reg signed [12:0] gy11_q;

    always @(posedge clk) begin
        gx9_q  <= gx8_q;
        gx10_q <= gx9_q;
        gx11_q <= gx10_q;
        gy5_q  <= gy4_q;
        gy6_q  <= gy5_q;
        gy7_q  <= gy6_q;
        gy8_q  <= gy7_q;
        gy9_q  <= gy8_q;
        gy10_q <= gy9_q;
        gy11_q <= gy10_q;
    end

    // Multiply by the gradients
    reg signed [23:0] px12_q;
    reg signed [25:0] py12_q;

    always @(posedge clk) begin
        px12_q <= accum11_q ? diff11_q * gx11_q : 24'sd0;
        py12_q <= accum11_q ? diff11_q * gy11_q : 26'sd0;
    end

    // Accumulate over the line
    // Column 2 restarts both sums, so the sums need no reset.
    reg signed [32:0] acc_x_q;
    reg signed [32:0] acc_y_q;

    wire signed [32:0] prior_x = first12_q ? 33'sd0 : acc_x_q;
    wire signed [32:0] prior_y = first12_q ? 33'sd0 : acc_y_q;

    always @(posedge clk) begin
        acc_x_q <= prior_x + {{9{px12_q[23]}}, px12_q};
        acc_y_q <= prior_y + {{7{py12_q[25]}}, py12_q};
    end

    assign diff  = diff11_q;
    assign sum_x = acc_x_q;
    assign sum_y = acc_y_q;

endmodule
