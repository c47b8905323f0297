// Line buffer macro, 32 bits

module dde_sram_narrow (
    input         clk,
    input         scan_mode,
    input         enable,
    input         write,
    input  [7:0]  addr,
    input  [47:0] wdata,
    output [47:0] rdata
);

    // The ports keep the 48-bit width of dde_sram, so the line buffer takes either wrapper.
    // Only the low 32 bits reach the macro, and the read data above them is zero.
    wire [15:0] wdata_unused = wdata[47:32];

    wire [31:0] dout;
    reg  [31:0] rdata_q;

    // Keep the macro idle in scan test
    wire access = enable & ~scan_mode;
    wire read   = ~write;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata[31:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Capture read data at the pin
    // Clock-to-output takes most of the period at the slow corner, so
    // nothing may sit between the macro output and this register.
    always @(posedge clk) begin
        rdata_q <= dout;
    end

    assign rdata = {16'd0, rdata_q};

endmodule
