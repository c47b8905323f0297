// Lane miter for an inverted lane load

`define PROBE(name, width) (* keep *) wire [width-1:0] original_``name; (* keep *) wire [width-1:0] mutant_``name;
`define SAME(name) (original_``name == mutant_``name)

module lane_load_miter #(
    parameter ACCUM_AGE   = 12,
    parameter COMPARE_AGE = 12
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         load,
    input  [32:0] weights,
    input  [11:0] row_m1,
    input  [11:0] row_0,
    input  [11:0] row_live,
    input  [3:0]  seam6,
    input  [11:0] test10,
    input         accum10,
    input         first11
);

    // Run both copies on the same inputs but the load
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
        .row_m1   (row_m1),
        .row_0    (row_0),
        .row_live (row_live),
        .seam6    (seam6),
        .test10   (test10),
        .accum10  (accum10),
        .first11  (first11),
        .diff     (diff_original),
        .sum_x    (sum_x_original),
        .sum_y    (sum_y_original)
    );

    // The mutant path gives each of its lanes the inverted load
    dde_lane u_mutant (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (!load),
        .weights  (weights),
        .row_m1   (row_m1),
        .row_0    (row_0),
        .row_live (row_live),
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

    // Count the cycles since the last weight load
    reg       loaded = 1'b0;
    reg [3:0] age    = 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            age    <= 4'd0;
        end else if (load) begin
            loaded <= 1'b1;
            age    <= 4'd1;
        end else if (loaded && age != 4'd15) begin
            age <= age + 4'd1;
        end
    end

    wire accum_aged   = loaded && (age >= ACCUM_AGE);
    wire compare_aged = loaded && (age >= COMPARE_AGE);

    // Record in which of the last 10 cycles both weight registers agreed
    // Bit n stands for the cycle n cycles back.
    reg [10:1] agreed = 10'd0;

    always @(posedge clk) begin
        agreed <= {agreed[9:1], `SAME(weights_q)};
    end

    // Start from one power-up state with the reset asserted
    // The weight register of each copy keeps its own arbitrary value.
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
                assume ($stable({rst_n, scan_en, load, weights, row_m1, row_0, row_live}));
                assume ($stable({seam6, test10, accum10, first11}));
            end
        end
    end

    // Keep scan shift off
    always @* begin
        assume (!scan_en);
    end

    // Take new weights only with a load
    // The weight distribution guarantees this, except while a reset cuts
    // the load.
    always @($global_clock) begin
        if (!$initstate && $changed(weights)) begin
            assume (load || !rst_n);
        end
    end

    // Accumulate only well after the last load
    // The input unit and the load timing guarantee this for the valid
    // columns as well. The checks that must fail shorten the distance.
    always @* begin
        if (accum10) begin
            assume (accum_aged);
        end
    end

    // Constrain the cut product registers of the mutant
    // The script frees the mutant's registers that hold products, so that
    // the solver need not prove two multipliers equal. Each takes the
    // original's value whenever its operands were equal before the edge,
    // which holds for any function of the operands. A product register
    // that is not accumulating takes zero whatever its operands.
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
    always @* begin
        assert (sum_x_original == sum_x_mutant);
        assert (sum_y_original == sum_y_mutant);
        if (compare_aged) begin
            assert (diff_original == diff_mutant);
        end
    end

    // Compare the operands of an x product that is accumulated
    // The product is exact in 24 bits, so operands that differ with a
    // nonzero gradient make the sums differ two cycles later. The check
    // that must fail on early accumulation stops here, because showing the
    // products of both copies equal in the cycles before takes the solver
    // too long.
`ifdef ACCUM_OPERANDS
    always @* begin
        assert (!(original_accum11_q && original_gx11_q != 12'd0) || (`SAME(diff11_q) && `SAME(gx11_q)));
    end
`endif

    // Compare the registers to make the induction close
    // The weight registers differ only before the first load after a reset
    // and in the cycle after each load. Every other register is compared
    // when the weights agreed in each cycle that it was made in.
`ifndef OUTPUTS_ONLY
    always @* begin
        assert (`SAME(seam7_q));
        assert (`SAME(accum11_q));
        assert (`SAME(first12_q));
        assert (`SAME(px12_q));
        assert (`SAME(py12_q));
        assert (`SAME(acc_x_q));
        assert (`SAME(acc_y_q));
        assert (!original_accum11_q || (&agreed[10:3]));
        if (loaded && age >= 4'd2) begin
            assert (`SAME(weights_q));
        end
        if (loaded && age >= 4'd3) begin
            assert (agreed[1]);
        end
        if (loaded && age >= 4'd4) begin
            assert (&agreed[2:1]);
        end
        if (loaded && age >= 4'd5) begin
            assert (&agreed[3:1]);
        end
        if (loaded && age >= 4'd6) begin
            assert (&agreed[4:1]);
        end
        if (loaded && age >= 4'd7) begin
            assert (&agreed[5:1]);
        end
        if (loaded && age >= 4'd8) begin
            assert (&agreed[6:1]);
        end
        if (loaded && age >= 4'd9) begin
            assert (&agreed[7:1]);
        end
        if (loaded && age >= 4'd10) begin
            assert (&agreed[8:1]);
        end
        if (loaded && age >= 4'd11) begin
            assert (&agreed[9:1]);
        end
        if (loaded && age >= 4'd12) begin
            assert (&agreed[10:1]);
        end
        if (agreed[1]) begin
            assert (`SAME(a4_q));
            assert (`SAME(gy4_q));
        end
        if (&agreed[2:1]) begin
            assert (`SAME(v_p2_q));
        end
        if (agreed[2]) begin
            assert (`SAME(gy5_q));
        end
        if (&agreed[3:2]) begin
            assert (`SAME(v_p1_q));
        end
        if (agreed[3]) begin
            assert (`SAME(gy6_q));
        end
        if (&agreed[4:3]) begin
            assert (`SAME(v_0_q));
        end
        if (agreed[4]) begin
            assert (`SAME(gy7_q));
        end
        if (&agreed[5:4]) begin
            assert (`SAME(v_m1_q));
        end
        if (agreed[5]) begin
            assert (`SAME(gy8_q));
        end
        if (&agreed[6:5]) begin
            assert (`SAME(v_m2_q));
        end
        if (agreed[6]) begin
            assert (`SAME(gy9_q));
        end
        if (&agreed[7:1]) begin
            assert (`SAME(tap_m1_q));
            assert (`SAME(tap_0_q));
            assert (`SAME(tap_p1_q));
            assert (`SAME(tap_p2_q));
        end
        if (&agreed[6:3]) begin
            assert (`SAME(gx8_q));
        end
        if (agreed[7]) begin
            assert (`SAME(gy10_q));
        end
        if (&agreed[8:1]) begin
            assert (`SAME(prod_m1_q));
            assert (`SAME(prod_0_q));
            assert (`SAME(prod_p1_q));
            assert (`SAME(prod_p2_q));
        end
        if (&agreed[7:4]) begin
            assert (`SAME(gx9_q));
        end
        if (agreed[8]) begin
            assert (`SAME(gy11_q));
        end
        if (&agreed[9:2]) begin
            assert (`SAME(r10_q));
        end
        if (&agreed[8:5]) begin
            assert (`SAME(gx10_q));
        end
        if (&agreed[10:3]) begin
            assert (`SAME(diff11_q));
        end
        if (&agreed[9:6]) begin
            assert (`SAME(gx11_q));
        end
    end
`endif

endmodule
