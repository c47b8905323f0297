// Arbiter miter for the right difference

module arbiter_miter #(
    parameter LANES = 6
) (
    input                 clk,
    input                 rst_n,
    input  [13*LANES-1:0] diff_l,
    input  [13*LANES-1:0] diff_r_original,
    input  [13*LANES-1:0] diff_r_mutant,
    input                 valid11,
    input  [3:0]          seam11,
    input  [11:0]         thr_bright,
    input  [11:0]         thr_dark,
    input  [3:0]          seam_mask
);

    // Run both copies on the same inputs but the right difference
    wire [14*LANES-1:0] diff_data_original;
    wire                diff_valid_original;
    wire [14*LANES-1:0] diff_data_mutant;
    wire                diff_valid_mutant;

    dde_arbiter u_original (
        .clk        (clk),
        .rst_n      (rst_n),
        .diff_l     (diff_l),
        .diff_r     (diff_r_original),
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
        .diff_l     (diff_l),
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

    // Give both copies the same right difference in every valid cycle
    // The check that must fail makes them agree one cycle late.
`ifndef LATE
    always @* begin
        if (valid11) begin
            assume (diff_r_original == diff_r_mutant);
        end
    end
`else
    reg valid12 = 1'b0;

    always @(posedge clk) begin
        valid12 <= valid11;
    end

    always @* begin
        if (valid12) begin
            assume (diff_r_original == diff_r_mutant);
        end
    end
`endif

    // Compare the outputs
    always @* begin
        assert (diff_data_original == diff_data_mutant);
        assert (diff_valid_original == diff_valid_mutant);
    end

endmodule
