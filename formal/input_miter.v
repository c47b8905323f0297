// Input unit miter

module input_miter #(
    parameter LANES        = 8,
    parameter RESET_CYCLES = 24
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

    // The copies take the unit's default LANES, so the script sets both
    localparam OUTPUT_BITS = 36 * LANES + 32;
    localparam STATE_BITS  = 156 * LANES + 101;

    // Run both copies on the same inputs
    wire [OUTPUT_BITS-1:0] outputs_original;
    wire [OUTPUT_BITS-1:0] outputs_mutant;

    dde_input u_original (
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
        .live_l      (outputs_original[36*LANES+29:24*LANES+30]),
        .live_r      (outputs_original[24*LANES+29:12*LANES+30]),
        .beat        (outputs_original[12*LANES+29]),
        .column      (outputs_original[12*LANES+28:12*LANES+21]),
        .write_buf   (outputs_original[12*LANES+20:12*LANES+19]),
        .seam6       (outputs_original[12*LANES+18:12*LANES+15]),
        .test10      (outputs_original[12*LANES+14:15]),
        .accum10     (outputs_original[14]),
        .first11     (outputs_original[13]),
        .valid11     (outputs_original[12]),
        .seam11      (outputs_original[11:8]),
        .slot        (outputs_original[7]),
        .update_ok   (outputs_original[6]),
        .snap        (outputs_original[36*LANES+31]),
        .line_primed (outputs_original[36*LANES+30]),
        .events      (outputs_original[5:0])
    );

    // The script turns this instance into the mutant
    dde_input u_mutant (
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
        .live_l      (outputs_mutant[36*LANES+29:24*LANES+30]),
        .live_r      (outputs_mutant[24*LANES+29:12*LANES+30]),
        .beat        (outputs_mutant[12*LANES+29]),
        .column      (outputs_mutant[12*LANES+28:12*LANES+21]),
        .write_buf   (outputs_mutant[12*LANES+20:12*LANES+19]),
        .seam6       (outputs_mutant[12*LANES+18:12*LANES+15]),
        .test10      (outputs_mutant[12*LANES+14:15]),
        .accum10     (outputs_mutant[14]),
        .first11     (outputs_mutant[13]),
        .valid11     (outputs_mutant[12]),
        .seam11      (outputs_mutant[11:8]),
        .slot        (outputs_mutant[7]),
        .update_ok   (outputs_mutant[6]),
        .snap        (outputs_mutant[36*LANES+31]),
        .line_primed (outputs_mutant[36*LANES+30]),
        .events      (outputs_mutant[5:0])
    );

    // Registers of each copy, connected by the script after flattening
    // Every register but the line timer is in the state vector.
    (* keep *) wire [STATE_BITS-1:0] state_original;
    (* keep *) wire [STATE_BITS-1:0] state_mutant;
    (* keep *) wire [5:0]            since_original;
    (* keep *) wire [5:0]            since_mutant;
    (* keep *) wire                  done_original;

    // Count the cycles of the current reset
    reg [5:0] low_cycles = 6'd0;

    always @(posedge clk) begin
        if (rst_n) begin
            low_cycles <= 6'd0;
        end else if (low_cycles != 6'd63) begin
            low_cycles <= low_cycles + 6'd1;
        end
    end

    // Start from one power-up state with the reset asserted
    // The line timer of each copy keeps its own arbitrary value.
    always @* begin
        if ($initstate) begin
            assume (!rst_n);
            assume (state_original == state_mutant);
        end
    end

    // Hold every reset for its minimum length
    always @* begin
        if (rst_n) begin
            assume (low_cycles == 6'd0 || low_cycles >= RESET_CYCLES);
        end
    end

    // Bound the timer of the mutant after a reset
    // While a reset lasts, the mutant's timer keeps counting from its value
    // at the assertion, so it stands at 0, above 33 or at least one more
    // than the reset cycles so far. Once the reset has lasted 18 cycles it
    // is past the slot value 18, and it stays there until the next last beat
    // loads 1 into both timers.
    wire [5:0] since_floor = (low_cycles >= 6'd32) ? 6'd33 : low_cycles + 6'd1;
    wire       past_slot   = rst_n ? (since_mutant >= 6'd19) : (since_mutant >= since_floor);
    wire       since_apart = (since_original == 6'd0) & ~done_original & ((since_mutant == 6'd0) | past_slot);

    // Compare the outputs
    always @* begin
        assert (outputs_original == outputs_mutant);
    end

    // Compare the registers to make the induction close
    // The checks that must fail leave these out, so that they stop on an
    // output difference.
`ifndef OUTPUTS_ONLY
    always @* begin
        assert (state_original == state_mutant);
        assert (since_original == since_mutant || since_apart);
    end
`endif

endmodule
