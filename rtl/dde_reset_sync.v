// Reset synchronizer

module dde_reset_sync (
    input  clk,
    input  rst_in_n,
    input  scan_mode,
    output rst_out_n
);

    reg stage1_q;
    reg stage2_q;

    // The raw reset reaches only the first D pin, so that assertion is
    // synchronous as well and every register enters reset on a clock edge.
    always @(posedge clk) begin
        stage1_q <= rst_in_n;
        stage2_q <= stage1_q;
    end

    // Hold reset off in scan
    assign rst_out_n = stage2_q | scan_mode;

endmodule
