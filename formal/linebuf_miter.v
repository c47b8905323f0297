// Line buffer miter

module linebuf_miter #(
    parameter LANES = 6
) (
    input                 clk,
    input                 scan_mode,
    input                 beat,
    input  [7:0]          column,
    input  [1:0]          write_buf,
    input  [12*LANES-1:0] live
);

    // Run both copies on the same inputs
    wire [12*LANES-1:0] row_m1_original;
    wire [12*LANES-1:0] row_0_original;
    wire [12*LANES-1:0] row_live_original;
    wire [12*LANES-1:0] row_m1_mutant;
    wire [12*LANES-1:0] row_0_mutant;
    wire [12*LANES-1:0] row_live_mutant;

    dde_linebuf u_original (
        .clk       (clk),
        .scan_mode (scan_mode),
        .beat      (beat),
        .column    (column),
        .write_buf (write_buf),
        .live      (live),
        .row_m1    (row_m1_original),
        .row_0     (row_0_original),
        .row_live  (row_live_original)
    );

    // The script turns this instance into the mutant
    dde_linebuf u_mutant (
        .clk       (clk),
        .scan_mode (scan_mode),
        .beat      (beat),
        .column    (column),
        .write_buf (write_buf),
        .live      (live),
        .row_m1    (row_m1_mutant),
        .row_0     (row_0_mutant),
        .row_live  (row_live_mutant)
    );

    // Give each macro position one stored word for both copies
    // The hi macros of the 6-lane level are the 32-bit ones.
    // Both arrays of a position take the same writes, which the access
    // comparison below checks, so a read of one address in one cycle finds
    // the same word in both. The word itself is free.
    wire [47:0]      word_lo0 = $anyseq;
    wire [47:0]      word_lo1 = $anyseq;
    wire [47:0]      word_lo2 = $anyseq;
    wire [31:0]      word_hi0 = $anyseq;
    wire [31:0]      word_hi1 = $anyseq;
    wire [31:0]      word_hi2 = $anyseq;

    // Macro pins of each copy, connected by the script after flattening
    (* keep *) wire [57:0]         original_access_lo0;
    (* keep *) wire [57:0]         original_access_lo1;
    (* keep *) wire [57:0]         original_access_lo2;
    (* keep *) wire [41:0]         original_access_hi0;
    (* keep *) wire [41:0]         original_access_hi1;
    (* keep *) wire [41:0]         original_access_hi2;
    (* keep *) wire [57:0]         mutant_access_lo0;
    (* keep *) wire [57:0]         mutant_access_lo1;
    (* keep *) wire [57:0]         mutant_access_lo2;
    (* keep *) wire [41:0]         mutant_access_hi0;
    (* keep *) wire [41:0]         mutant_access_hi1;
    (* keep *) wire [41:0]         mutant_access_hi2;

    // Remember the beats of the last 3 cycles
    // A beat before the first cycle counts as none.
    reg [2:0] beat_history = 3'd0;

    always @(posedge clk) begin
        beat_history <= {beat_history[1:0], beat};
    end

    // Keep scan test off
    // The check that must fail lets scan_mode change freely.
`ifndef SCAN_MODE
    always @* begin
        assume (!scan_mode);
    end
`endif

    // Write and address both copies alike
    always @* begin
        assert (original_access_lo0 == mutant_access_lo0);
        assert (original_access_lo1 == mutant_access_lo1);
        assert (original_access_lo2 == mutant_access_lo2);
        assert (original_access_hi0 == mutant_access_hi0);
        assert (original_access_hi1 == mutant_access_hi1);
        assert (original_access_hi2 == mutant_access_hi2);
    end

    // Count the first cycles, until the power-up values have left the rows
`ifdef UNQUALIFIED
    reg [1:0] settled = 2'd0;

    always @(posedge clk) begin
        if (settled != 2'd3) begin
            settled <= settled + 2'd1;
        end
    end
`endif

    // Compare the rows
    // The rows must match in every cycle 3 cycles after a beat. The check
    // that must fail compares them in every cycle after the first three.
    wire same_rows = (row_live_original == row_live_mutant) && (row_0_original == row_0_mutant) && (row_m1_original == row_m1_mutant);

    always @* begin
`ifndef UNQUALIFIED
        if (beat_history[2]) begin
            assert (same_rows);
        end
`else
        if (settled == 2'd3) begin
            assert (same_rows);
        end
`endif
    end

endmodule
