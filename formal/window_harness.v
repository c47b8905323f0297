// Input unit harness for the row window

module window_harness #(
    parameter LANES = 6
) (
    input                 clk,
    input                 rst_n,
    input  [12*LANES-1:0] ref_l_data,
    input                 ref_l_valid,
    input                 ref_l_sol,
    input  [12*LANES-1:0] ref_r_data,
    input                 ref_r_valid,
    input                 ref_r_sol,
    input  [12*LANES-1:0] test_data,
    input                 test_valid,
    input                 test_sol
);

    wire       beat;
    wire [3:0] seam6;
    wire       accum10;
    wire       valid11;

    dde_input u_input (
        .clk         (clk),
        .rst_n       (rst_n),
        .ref_l_data  (ref_l_data),
        .ref_l_valid (ref_l_valid),
        .ref_l_sol   (ref_l_sol),
        .ref_r_data  (ref_r_data),
        .ref_r_valid (ref_r_valid),
        .ref_r_sol   (ref_r_sol),
        .test_data   (test_data),
        .test_valid  (test_valid),
        .test_sol    (test_sol),
        .live_l      (),
        .live_r      (),
        .beat        (beat),
        .column      (),
        .write_buf   (),
        .seam6       (seam6),
        .test10      (),
        .accum10     (accum10),
        .first11     (),
        .valid11     (valid11),
        .seam11      (),
        .slot        (),
        .update_ok   (),
        .snap        (),
        .line_primed (),
        .events      ()
    );

    // Delay the beat to the rows that the line buffer gives for it
    // A beat before the first cycle counts as none.
    reg [2:0] beat_history = 3'd0;

    always @(posedge clk) begin
        beat_history <= {beat_history[1:0], beat};
    end

    // Follow each column's rows to the lane's difference
    wire ref_ok;
    wire diff_ok;

    beat_window u_window (
        .clk             (clk),
        .covered         (beat_history[2]),
        .seam6           (seam6),
        .covered_history (),
        .taps_ok         (),
        .product_ok      (),
        .ref_ok          (ref_ok),
        .diff_ok         (diff_ok)
    );

    // Start with the power-up reset
    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end
    end

    // Output and accumulate only columns whose rows all come from beats
    // The lane's difference of an accumulating column reaches its product
    // registers one cycle later, so accum10 is checked against ref_ok.
    always @* begin
        assert (!valid11 || diff_ok);
        assert (!accum10 || ref_ok);
    end

endmodule
