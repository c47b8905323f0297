// Line buffer macro

module dde_sram (
    input         clk,
    input         scan_mode,
    input         enable,
    input         write,
    input  [7:0]  addr,
    input  [47:0] wdata,
    output [47:0] rdata
);

    wire [47:0] dout;
    reg  [47:0] rdata_q;

    // Keep the macro idle in scan test
    wire access = enable & ~scan_mode;
    wire read   = ~write;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // Capture read data at the pin
    // Clock-to-output takes most of the period at the slow corner, so
    // nothing may sit between the macro output and this register.
    always @(posedge clk) begin
        rdata_q <= dout;
    end

    assign rdata = rdata_q;

endmodule
