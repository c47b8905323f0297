// Input unit harness for the slot order

module input_harness #(
    parameter LANES   = 8,
    parameter MIN_AGE = 14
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

    wire accum10;
    wire valid11;
    wire slot;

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
        .beat        (),
        .column      (),
        .write_buf   (),
        .seam6       (),
        .test10      (),
        .accum10     (accum10),
        .first11     (),
        .valid11     (valid11),
        .seam11      (),
        .slot        (slot),
        .update_ok   (),
        .snap        (),
        .line_primed (),
        .events      ()
    );

    // Count the cycles since the first slot after a reset
    // With EVERY_SLOT the count restarts at each slot instead.
    reg       slot_seen = 1'b0;
    reg [5:0] slot_age  = 6'd0;

`ifdef EVERY_SLOT
    wire restart_age = slot;
`else
    wire restart_age = slot && !slot_seen;
`endif

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_seen <= 1'b0;
            slot_age  <= 6'd0;
        end else if (restart_age) begin
            slot_seen <= 1'b1;
            slot_age  <= 6'd1;
        end else if (slot_seen && slot_age != 6'd63) begin
            slot_age <= slot_age + 6'd1;
        end
    end

    // Start with the power-up reset
`ifndef NO_POWER_UP_RESET
    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end
    end
`endif

    // Accumulate and output only well after the slot
    // The weights of a slot reach the lanes 3 cycles after it, and a lane
    // needs 11 more cycles before its difference and products use them only.
    // Lanes that take the weights a cycle late need MIN_AGE at 15.
`ifndef REACH
    always @* begin
        assert (!(accum10 || valid11) || (slot_seen && slot_age >= MIN_AGE));
    end
`else
    // Show that a valid column is reachable at all
    always @* begin
        assert (!(valid11 && accum10));
    end
`endif

endmodule
