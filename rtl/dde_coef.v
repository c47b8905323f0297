// Interpolation weights

module dde_coef (
    input             clk,
    input             scan_en,
    input             load,
    input      [6:0]  step_x,
    input      [6:0]  step_y,
    output reg [32:0] weights
);

    // Split the offsets in 1/32 pixel
    // Steps lie in -32 to +32, so bits 6:5 of the x step are the integer
    // shift and bits 4:0 its phase.
    wire [1:0] shift_x  = step_x[6:5];
    wire [4:0] phase_x  = step_x[4:0];
    wire       pair_low = step_y[6];
    wire [5:0] phase_y  = pair_low ? {1'b0, step_y[4:0]} : step_y[5:0];

    // Look up the cubic weights
    // Entries are |W[-1]|, W[0], W[1] and |W[2]|. The outer weights are
    // never positive, so only their magnitudes are kept.
    reg [23:0] cubic;

    always @(*) begin
        case (phase_x)
            5'd0:   cubic = {4'd0, 8'd128, 8'd0, 4'd0};
            5'd1:   cubic = {4'd2, 8'd128, 8'd2, 4'd0};
            5'd2:   cubic = {4'd4, 8'd127, 8'd5, 4'd0};
            5'd3:   cubic = {4'd5, 8'd126, 8'd8, 4'd1};
            5'd4:   cubic = {4'd6, 8'd123, 8'd12, 4'd1};
            5'd5:   cubic = {4'd7, 8'd120, 8'd16, 4'd1};
            5'd6:   cubic = {4'd8, 8'd118, 8'd20, 4'd2};
            5'd7:   cubic = {4'd9, 8'd115, 8'd24, 4'd2};
            5'd8:   cubic = {4'd9, 8'd111, 8'd29, 4'd3};
            5'd9:   cubic = {4'd9, 8'd107, 8'd34, 4'd4};
            5'd10:  cubic = {4'd9, 8'd102, 8'd39, 4'd4};
            5'd11:  cubic = {4'd9, 8'd98, 8'd44, 4'd5};
            5'd12:  cubic = {4'd9, 8'd93, 8'd50, 4'd6};
            5'd13:  cubic = {4'd9, 8'd88, 8'd55, 4'd6};
            5'd14:  cubic = {4'd9, 8'd83, 8'd61, 4'd7};
            5'd15:  cubic = {4'd8, 8'd77, 8'd66, 4'd7};
            5'd16:  cubic = {4'd8, 8'd72, 8'd72, 4'd8};
            5'd17:  cubic = {4'd7, 8'd66, 8'd77, 4'd8};
            5'd18:  cubic = {4'd7, 8'd61, 8'd83, 4'd9};
            5'd19:  cubic = {4'd6, 8'd55, 8'd88, 4'd9};
            5'd20:  cubic = {4'd6, 8'd50, 8'd93, 4'd9};
            5'd21:  cubic = {4'd5, 8'd44, 8'd98, 4'd9};
            5'd22:  cubic = {4'd4, 8'd38, 8'd103, 4'd9};
            5'd23:  cubic = {4'd4, 8'd34, 8'd107, 4'd9};
            5'd24:  cubic = {4'd3, 8'd29, 8'd111, 4'd9};
            5'd25:  cubic = {4'd2, 8'd24, 8'd115, 4'd9};
            5'd26:  cubic = {4'd2, 8'd20, 8'd118, 4'd8};
            5'd27:  cubic = {4'd1, 8'd15, 8'd121, 4'd7};
            5'd28:  cubic = {4'd1, 8'd12, 8'd123, 4'd6};
            5'd29:  cubic = {4'd1, 8'd9, 8'd125, 4'd5};
            5'd30:  cubic = {4'd0, 8'd5, 8'd127, 4'd4};
            5'd31:  cubic = {4'd0, 8'd2, 8'd128, 4'd2};
        endcase
    end

    // Register for distribution
    wire weight_clk;

    dde_clock_gate u_weight_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (weight_clk)
    );

    always @(posedge weight_clk) begin
        weights <= {pair_low, phase_y, shift_x, cubic};
    end

endmodule
