// Arbiter miter for one difference

module arbiter_miter #(
    parameter LANES = 6
) (
    input                 clk,
    input                 rst_n,
    input  [13*LANES-1:0] diff_l,
    input  [13*LANES-1:0] diff_r,
    input  [13*LANES-1:0] diff_mutant,
    input                 valid11,
    input  [3:0]          seam11,
    input  [11:0]         thr_bright,
    input  [11:0]         thr_dark,
    input  [3:0]          seam_mask
);

    // Run both copies on the same inputs but one difference
    // The mutant takes its own right difference, or its own left one with
    // LEFT.
`ifdef LEFT
    wire [13*LANES-1:0] diff_l_mutant = diff_mutant;
    wire [13*LANES-1:0] diff_r_mutant = diff_r;
    wire [13*LANES-1:0] diff_original = diff_l;
`else
    wire [13*LANES-1:0] diff_l_mutant = diff_l;
    wire [13*LANES-1:0] diff_r_mutant = diff_mutant;
    wire [13*LANES-1:0] diff_original = diff_r;
`endif

    wire [14*LANES-1:0] diff_data_original;
    wire                diff_valid_original;
    wire [14*LANES-1:0] diff_data_mutant;
    wire                diff_valid_mutant;

    dde_arbiter u_original (
        .clk        (clk),
        .rst_n      (rst_n),
        .diff_l     (diff_l),
        .diff_r     (diff_r),
        .valid11    (valid11),
        .seam11     (seam11),
        .thr_bright (thr_bright),
        .thr_dark   (thr_dark),
        .seam_mask  (seam_mask),
        .diff_data  (diff_data_original),
        .diff_valid (diff_valid_original)
    );

    dde_arbiter u_mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .diff_l     (diff_l_mutant),
        .diff_r     (diff_r_mutant),
        .valid11    (valid11),
        .seam11     (seam11),
        .thr_bright (thr_bright),
        .thr_dark   (thr_dark),
        .seam_mask  (seam_mask),
        .diff_data  (diff_data_mutant),
        .diff_valid (diff_valid_mutant)
    );

    // Start with the power-up reset
    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end
    end

    // Give both copies the same difference in every valid cycle
    // The check that must fail makes them agree one cycle late.
`ifndef LATE
    always @* begin
        if (valid11) begin
            assume (diff_original == diff_mutant);
        end
    end
`else
    reg valid12 = 1'b0;

    always @(posedge clk) begin
        valid12 <= valid11;
    end

    always @* begin
        if (valid12) begin
            assume (diff_original == diff_mutant);
        end
    end
`endif

    // Compare the outputs
    always @* begin
        assert (diff_data_original == diff_data_mutant);
        assert (diff_valid_original == diff_valid_mutant);
    end

endmodule
