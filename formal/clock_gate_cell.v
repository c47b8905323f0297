// Clock gate cell model

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    // Hold the enable while the clock is high
    reg enable_latch;

    always @* begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
