// Rotating line buffers

// Wrapper of the hi macros, given by a derivative's design file
`ifndef DDE_SRAM_HI
`define DDE_SRAM_HI dde_sram
`endif

module dde_linebuf #(
    parameter LANES = 8
) (
    input                     clk,
    input                     scan_mode,
    input                     beat,
    input      [7:0]          column,
    input      [1:0]          write_buf,
    input      [12*LANES-1:0] live,
    output reg [12*LANES-1:0] row_m1,
    output reg [12*LANES-1:0] row_0,
    output reg [12*LANES-1:0] row_live
);

    // Split the beat over the two macros
    wire [47:0] wdata_lo = live[47:0];
    wire [47:0] wdata_hi;

    // Write one buffer and read the other two
    wire write0 = (write_buf == 2'd0);
    wire write1 = (write_buf == 2'd1);
    wire write2 = (write_buf == 2'd2);

    wire [47:0] rdata_lo0;
    wire [47:0] rdata_lo1;
    wire [47:0] rdata_lo2;
    wire [47:0] rdata_hi0;
    wire [47:0] rdata_hi1;
    wire [47:0] rdata_hi2;

    dde_sram u_sram_lo0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (beat),
        .write     (write0),
        .addr      (column),
        .wdata     (wdata_lo),
        .rdata     (rdata_lo0)
    );

    dde_sram u_sram_lo1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (beat),
        .write     (write1),
        .addr      (column),
        .wdata     (wdata_lo),
        .rdata     (rdata_lo1)
    );

    dde_sram u_sram_lo2 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (beat),
        .write     (write2),
        .addr      (column),
        .wdata     (wdata_lo),
        .rdata     (rdata_lo2)
    );

    `DDE_SRAM_HI u_sram_hi0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (beat),
        .write     (write0),
        .addr      (column),
        .wdata     (wdata_hi),
        .rdata     (rdata_hi0)
    );

    `DDE_SRAM_HI u_sram_hi1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (beat),
        .write     (write1),
        .addr      (column),
        .wdata     (wdata_hi),
        .rdata     (rdata_hi1)
    );

    `DDE_SRAM_HI u_sram_hi2 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (beat),
        .write     (write2),
        .addr      (column),
        .wdata     (wdata_hi),
        .rdata     (rdata_hi2)
    );

    // Delay the pointer and the live row to the read data
    reg [1:0]          buf1_q;
    reg [1:0]          buf2_q;
    reg [12*LANES-1:0] live1_q;
    reg [12*LANES-1:0] live2_q;

    always @(posedge clk) begin
        buf1_q  <= write_buf;
        buf2_q  <= buf1_q;
        live1_q <= live;
        live2_q <= live1_q;
    end

    // Fit the lanes to the hi macros
    // Below eight lanes the top bits of the hi macros are written as zero
    // and never read.
    wire [12*LANES-1:0] line0;
    wire [12*LANES-1:0] line1;
    wire [12*LANES-1:0] line2;

    generate
        if (LANES == 8) begin : g_full
            assign wdata_hi = live[95:48];
            assign line0    = {rdata_hi0, rdata_lo0};
            assign line1    = {rdata_hi1, rdata_lo1};
            assign line2    = {rdata_hi2, rdata_lo2};
        end else begin : g_part
            localparam SPARE = 96 - 12 * LANES;

            wire [3*SPARE-1:0] spare_unused = {rdata_hi2[47:48-SPARE], rdata_hi1[47:48-SPARE], rdata_hi0[47:48-SPARE]};

            assign wdata_hi = {{SPARE{1'b0}}, live[12*LANES-1:48]};
            assign line0    = {rdata_hi0[47-SPARE:0], rdata_lo0};
            assign line1    = {rdata_hi1[47-SPARE:0], rdata_lo1};
            assign line2    = {rdata_hi2[47-SPARE:0], rdata_lo2};
        end
    endgenerate

    // Pick rows 0 and -1 by the pointer
    // Row 0 is the buffer written one line before the live one, and row -1
    // the buffer written two lines before.
    always @(posedge clk) begin
        row_0    <= (buf2_q == 2'd0) ? line2 : (buf2_q == 2'd1) ? line0 : line1;
        row_m1   <= (buf2_q == 2'd0) ? line1 : (buf2_q == 2'd1) ? line2 : line0;
        row_live <= live2_q;
    end

endmodule
