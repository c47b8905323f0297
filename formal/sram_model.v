// Line buffer macro models

// A read cycle (A_MEN and A_REN high, A_WEN low) gives the word that the
// script connects to stored_word. Every other cycle, a write with read
// enable included, leaves any value at the output, so the proofs rest neither
// on the write-through nor on the hold of the kit's model. KIT_OUTPUT gives
// the kit's own behaviour instead, hold when idle and write-through.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [47:0] A_DIN,
    input         A_DLY,
    output [47:0] A_DOUT,
    input  [47:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [47:0] A_BIST_DIN,
    input  [47:0] A_BIST_BM
);

    // Word stored at A_ADDR, connected by the script after flattening
    (* keep *) wire [47:0] stored_word;

    // Pins that must match between the copies
    (* keep *) wire [57:0] access = {A_MEN, A_WEN, A_ADDR, A_DIN};

    // Use the functional port only
    always @* begin
        assert (!A_BIST_EN);
    end

    // Drive the output
`ifndef KIT_OUTPUT
    wire [47:0] other_word = $anyseq;
    reg  [47:0] dout_q;

    always @(posedge A_CLK) begin
        if (A_MEN && A_REN && !A_WEN) begin
            dout_q <= stored_word;
        end else begin
            dout_q <= other_word;
        end
    end
`else
    reg [47:0] dout_q = 48'd0;

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN && A_REN) begin
            dout_q <= (stored_word & ~A_BM) | (A_DIN & A_BM);
        end else if (A_MEN && A_REN) begin
            dout_q <= stored_word;
        end
    end
`endif

    assign A_DOUT = dout_q;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    // Word stored at A_ADDR, connected by the script after flattening
    (* keep *) wire [31:0] stored_word;

    // Pins that must match between the copies
    (* keep *) wire [41:0] access = {A_MEN, A_WEN, A_ADDR, A_DIN};

    // Use the functional port only
    always @* begin
        assert (!A_BIST_EN);
    end

    // Drive the output
`ifndef KIT_OUTPUT
    wire [31:0] other_word = $anyseq;
    reg  [31:0] dout_q;

    always @(posedge A_CLK) begin
        if (A_MEN && A_REN && !A_WEN) begin
            dout_q <= stored_word;
        end else begin
            dout_q <= other_word;
        end
    end
`else
    reg [31:0] dout_q = 32'd0;

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN && A_REN) begin
            dout_q <= (stored_word & ~A_BM) | (A_DIN & A_BM);
        end else if (A_MEN && A_REN) begin
            dout_q <= stored_word;
        end
    end
`endif

    assign A_DOUT = dout_q;

endmodule
