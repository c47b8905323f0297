// Lane miter for rows that differ outside a beat

`define PROBE(name, width) (* keep *) wire [width-1:0] original_``name; (* keep *) wire [width-1:0] mutant_``name;
`define SAME(name) (original_``name == mutant_``name)

module lane_rows_miter (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         load,
    input  [32:0] weights,
    input         rows_same,
    input  [11:0] row_m1_original,
    input  [11:0] row_0_original,
    input  [11:0] row_live_original,
    input  [11:0] row_m1_mutant,
    input  [11:0] row_0_mutant,
    input  [11:0] row_live_mutant,
    input  [3:0]  seam6,
    input  [11:0] test10,
    input         accum10,
    input         first11
);

    // Run both copies on the same inputs but the rows
    wire signed [12:0] diff_original;
    wire signed [32:0] sum_x_original;
    wire signed [32:0] sum_y_original;
    wire signed [12:0] diff_mutant;
    wire signed [32:0] sum_x_mutant;
    wire signed [32:0] sum_y_mutant;

    dde_lane u_original (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (load),
        .weights  (weights),
        .row_m1   (row_m1_original),
        .row_0    (row_0_original),
        .row_live (row_live_original),
        .seam6    (seam6),
        .test10   (test10),
        .accum10  (accum10),
        .first11  (first11),
        .diff     (diff_original),
        .sum_x    (sum_x_original),
        .sum_y    (sum_y_original)
    );

    // This copy takes the rows of the mutant's line buffer
    dde_lane u_mutant (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (load),
        .weights  (weights),
        .row_m1   (row_m1_mutant),
        .row_0    (row_0_mutant),
        .row_live (row_live_mutant),
        .seam6    (seam6),
        .test10   (test10),
        .accum10  (accum10),
        .first11  (first11),
        .diff     (diff_mutant),
        .sum_x    (sum_x_mutant),
        .sum_y    (sum_y_mutant)
    );

    // Registers of each copy, connected by the script after flattening
    // A probe must never stand in an if condition, because the condition is
    // compared before the script connects the probe.
    `PROBE(seam7_q, 4)
    `PROBE(accum11_q, 1)
    `PROBE(first12_q, 1)
    `PROBE(px12_q, 24)
    `PROBE(py12_q, 26)
    `PROBE(acc_x_q, 33)
    `PROBE(acc_y_q, 33)
    `PROBE(weights_q, 33)
    `PROBE(a4_q, 12)
    `PROBE(gy4_q, 13)
    `PROBE(v_p2_q, 17)
    `PROBE(gy5_q, 13)
    `PROBE(v_p1_q, 17)
    `PROBE(gy6_q, 13)
    `PROBE(v_0_q, 17)
    `PROBE(gy7_q, 13)
    `PROBE(v_m1_q, 17)
    `PROBE(gy8_q, 13)
    `PROBE(v_m2_q, 17)
    `PROBE(gy9_q, 13)
    `PROBE(tap_m1_q, 17)
    `PROBE(tap_0_q, 17)
    `PROBE(tap_p1_q, 17)
    `PROBE(tap_p2_q, 17)
    `PROBE(gx8_q, 12)
    `PROBE(gy10_q, 13)
    `PROBE(prod_m1_q, 21)
    `PROBE(prod_0_q, 25)
    `PROBE(prod_p1_q, 25)
    `PROBE(prod_p2_q, 21)
    `PROBE(gx9_q, 12)
    `PROBE(gy11_q, 13)
    `PROBE(r10_q, 12)
    `PROBE(gx10_q, 12)
    `PROBE(diff11_q, 13)
    `PROBE(gx11_q, 12)

    // Follow each column's rows to the difference
    wire [8:1] covered_history;
    wire       taps_ok;
    wire       product_ok;
    wire       ref_ok;
    wire       diff_ok;

    beat_window u_window (
        .clk             (clk),
        .covered         (rows_same),
        .seam6           (seam6),
        .covered_history (covered_history),
        .taps_ok         (taps_ok),
        .product_ok      (product_ok),
        .ref_ok          (ref_ok),
        .diff_ok         (diff_ok)
    );

    // Start from one power-up state with the reset asserted
    always @* begin
        if ($initstate) begin
            assume (!clk);
            assume (!rst_n);
            assume (`SAME(seam7_q));
            assume (`SAME(accum11_q));
            assume (`SAME(first12_q));
            assume (`SAME(px12_q));
            assume (`SAME(py12_q));
            assume (`SAME(acc_x_q));
            assume (`SAME(acc_y_q));
            assume (`SAME(weights_q));
            assume (`SAME(a4_q));
            assume (`SAME(gy4_q));
            assume (`SAME(v_p2_q));
            assume (`SAME(gy5_q));
            assume (`SAME(v_p1_q));
            assume (`SAME(gy6_q));
            assume (`SAME(v_0_q));
            assume (`SAME(gy7_q));
            assume (`SAME(v_m1_q));
            assume (`SAME(gy8_q));
            assume (`SAME(v_m2_q));
            assume (`SAME(gy9_q));
            assume (`SAME(tap_m1_q));
            assume (`SAME(tap_0_q));
            assume (`SAME(tap_p1_q));
            assume (`SAME(tap_p2_q));
            assume (`SAME(gx8_q));
            assume (`SAME(gy10_q));
            assume (`SAME(prod_m1_q));
            assume (`SAME(prod_0_q));
            assume (`SAME(prod_p1_q));
            assume (`SAME(prod_p2_q));
            assume (`SAME(gx9_q));
            assume (`SAME(gy11_q));
            assume (`SAME(r10_q));
            assume (`SAME(gx10_q));
            assume (`SAME(diff11_q));
            assume (`SAME(gx11_q));
        end
    end

    // Toggle the clock and change the inputs only after its rising edge
    always @($global_clock) begin
        if (!$initstate) begin
            assume (clk == !$past(clk));
            if (!$rose(clk)) begin
                assume ($stable({rst_n, scan_en, load, weights, rows_same, seam6, test10, accum10, first11}));
                assume ($stable({row_m1_original, row_0_original, row_live_original}));
                assume ($stable({row_m1_mutant, row_0_mutant, row_live_mutant}));
            end
        end
    end

    // Keep scan shift off
    always @* begin
        assume (!scan_en);
    end

    // Give both copies the same rows where the line buffers agree
    always @* begin
        if (rows_same) begin
            assume (row_m1_original == row_m1_mutant);
            assume (row_0_original == row_0_mutant);
            assume (row_live_original == row_live_mutant);
        end
    end

    // Accumulate only columns whose rows all agree
    // The input unit guarantees this, and also that every valid column has
    // diff_ok. The check that must fail drops it.
`ifndef FREE_ACCUM
    always @* begin
        if (accum10) begin
            assume (ref_ok);
        end
    end
`else
    // Hold the power-up reset for 10 cycles instead
    // The rows can then differ before the first accumulating column, and the
    // solver need not show two multipliers equal in the steps before it.
    reg [4:0] reset_steps = 5'd0;

    always @($global_clock) begin
        if (reset_steps != 5'd31) begin
            reset_steps <= reset_steps + 5'd1;
        end
    end

    always @* begin
        if (reset_steps < 5'd20) begin
            assume (!rst_n);
        end
    end
`endif

    // Constrain the cut product registers of the mutant copy
    // Each takes the original's value whenever its operands were equal
    // before the edge, which holds for any function of the operands. A
    // product register that is not accumulating takes zero.
`ifdef PRODUCT_CUT
    wire same_vertical = `SAME(a4_q) && `SAME(gy4_q) && `SAME(weights_q);
    wire same_taps     = `SAME(tap_m1_q) && `SAME(tap_0_q) && `SAME(tap_p1_q) && `SAME(tap_p2_q) && `SAME(weights_q);
    wire same_gradient = `SAME(accum11_q) && (!original_accum11_q || (`SAME(diff11_q) && `SAME(gx11_q) && `SAME(gy11_q)));

    reg clk_before;
    reg same_vertical_before;
    reg same_taps_before;
    reg same_gradient_before;

    always @($global_clock) begin
        clk_before           <= clk;
        same_vertical_before <= same_vertical;
        same_taps_before     <= same_taps;
        same_gradient_before <= same_gradient;
    end

    wire edge_now = clk && !clk_before && !$initstate;

    always @* begin
        assume (!(edge_now && same_vertical_before) || `SAME(v_p2_q));
        assume (!(edge_now && same_taps_before) || (`SAME(prod_m1_q) && `SAME(prod_0_q) && `SAME(prod_p1_q) && `SAME(prod_p2_q)));
        assume (!(edge_now && same_gradient_before) || (`SAME(px12_q) && `SAME(py12_q)));
    end
`endif

    // Compare the outputs
    // The check that must fail compares the sums only.
    always @* begin
        assert (sum_x_original == sum_x_mutant);
        assert (sum_y_original == sum_y_mutant);
`ifndef FREE_ACCUM
        if (diff_ok) begin
            assert (diff_original == diff_mutant);
        end
`endif
    end

    // Compare the registers to make the induction close
    // Each register is compared once the rows that it is made from agree.
`ifndef OUTPUTS_ONLY
    always @* begin
        assert (`SAME(seam7_q));
        assert (`SAME(accum11_q));
        assert (`SAME(first12_q));
        assert (`SAME(weights_q));
        assert (`SAME(px12_q));
        assert (`SAME(py12_q));
        assert (`SAME(acc_x_q));
        assert (`SAME(acc_y_q));
        assert (!original_accum11_q || diff_ok);
        assert (!taps_ok || covered_history[5]);
        assert (!product_ok || covered_history[6]);
        assert (!ref_ok || covered_history[7]);
        assert (!diff_ok || covered_history[8]);
        if (covered_history[1]) begin
            assert (`SAME(a4_q));
            assert (`SAME(gy4_q));
        end
        if (covered_history[2]) begin
            assert (`SAME(v_p2_q));
            assert (`SAME(gy5_q));
        end
        if (covered_history[3]) begin
            assert (`SAME(v_p1_q));
            assert (`SAME(gy6_q));
        end
        if (covered_history[4]) begin
            assert (`SAME(v_0_q));
            assert (`SAME(gy7_q));
        end
        if (covered_history[5]) begin
            assert (`SAME(v_m1_q));
            assert (`SAME(gy8_q));
        end
        if (covered_history[6]) begin
            assert (`SAME(v_m2_q));
            assert (`SAME(gy9_q));
        end
        if (covered_history[7]) begin
            assert (`SAME(gy10_q));
        end
        if (covered_history[8]) begin
            assert (`SAME(gy11_q));
        end
        if (taps_ok) begin
            assert (`SAME(tap_m1_q));
            assert (`SAME(tap_0_q));
            assert (`SAME(tap_p1_q));
            assert (`SAME(tap_p2_q));
            assert (`SAME(gx8_q));
        end
        if (product_ok) begin
            assert (`SAME(prod_m1_q));
            assert (`SAME(prod_0_q));
            assert (`SAME(prod_p1_q));
            assert (`SAME(prod_p2_q));
            assert (`SAME(gx9_q));
        end
        if (ref_ok) begin
            assert (`SAME(r10_q));
            assert (`SAME(gx10_q));
        end
        if (diff_ok) begin
            assert (`SAME(diff11_q));
            assert (`SAME(gx11_q));
        end
    end
`endif

endmodule
