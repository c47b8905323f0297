// Reference path stubs

// Leave the rows free
module dde_linebuf #(
    parameter LANES = 8
) (
    input                 clk,
    input                 scan_mode,
    input                 beat,
    input  [7:0]          column,
    input  [1:0]          write_buf,
    input  [12*LANES-1:0] live,
    output [12*LANES-1:0] row_m1,
    output [12*LANES-1:0] row_0,
    output [12*LANES-1:0] row_live
);

    assign row_m1   = $anyseq;
    assign row_0    = $anyseq;
    assign row_live = $anyseq;

endmodule

// Leave the offsets free
module dde_track #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 slot,
    input                 update_ok,
    input                 load_now,
    input  [15:0]         init_x,
    input  [15:0]         init_y,
    input  [7:0]          gain_mx,
    input  [3:0]          gain_ex,
    input  [7:0]          gain_my,
    input  [3:0]          gain_ey,
    input  [33*LANES-1:0] sum_x,
    input  [33*LANES-1:0] sum_y,
    output [15:0]         off_x,
    output [15:0]         off_y
);

    assign off_x = $anyseq;
    assign off_y = $anyseq;

endmodule

// Check what each lane is given
module dde_lane (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                load,
    input         [32:0] weights,
    input         [11:0] row_m1,
    input         [11:0] row_0,
    input         [11:0] row_live,
    input         [3:0]  seam6,
    input         [11:0] test10,
    input                accum10,
    input                first11,
    output signed [12:0] diff,
    output signed [32:0] sum_x,
    output signed [32:0] sum_y
);

    assign diff  = $anyseq;
    assign sum_x = $anyseq;
    assign sum_y = $anyseq;

    // Take new weights only in a cycle with the load or the reset asserted
    always @($global_clock) begin
        if (!$initstate && $changed(weights)) begin
            assert (load || !rst_n);
        end
    end

endmodule
