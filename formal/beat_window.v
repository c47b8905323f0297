// Row window of a lane column

module beat_window (
    input            clk,
    input            covered,
    input      [3:0] seam6,
    output reg [8:1] covered_history = 8'd0,
    output reg       taps_ok         = 1'b0,
    output reg       product_ok      = 1'b0,
    output reg       ref_ok          = 1'b0,
    output reg       diff_ok         = 1'b0
);

    // Follow the lane's edge flags
    // The start value does not matter, because the window is closed until
    // covered_history has filled.
    reg [3:0] seam7;

    always @(posedge clk) begin
        seam7 <= seam6;
    end

    // Check the rows that the taps of the centre column use
    // When the lane forms its taps, covered_history[4] stands for the rows of
    // the centre column and [2] to [6] for columns +2 to -2. A column at a
    // lane edge replaces the taps beyond the edge, so it needs no rows there.
    // The check that must fail ignores the edges.
`ifndef NO_EDGES
    wire at_col0   = seam7[0];
    wire at_col1   = seam7[1];
    wire at_col254 = seam7[2];
    wire at_col255 = seam7[3];
`else
    wire at_col0   = 1'b0;
    wire at_col1   = 1'b0;
    wire at_col254 = 1'b0;
    wire at_col255 = 1'b0;
`endif

    wire window = covered_history[4]
                & (at_col0 | covered_history[5])
                & (at_col0 | at_col1 | covered_history[6])
                & (at_col255 | covered_history[3])
                & (at_col255 | at_col254 | covered_history[2]);

    // Carry the window along with the column
    always @(posedge clk) begin
        covered_history <= {covered_history[7:1], covered};
        taps_ok         <= window;
        product_ok      <= taps_ok;
        ref_ok          <= product_ok;
        diff_ok         <= ref_ok;
    end

endmodule
