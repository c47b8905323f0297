// Reference path harness for the weight distribution

module ref_path_harness #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,
    input                 scan_mode,
    input                 beat,
    input  [7:0]          column,
    input  [1:0]          write_buf,
    input  [12*LANES-1:0] live,
    input  [3:0]          seam6,
    input  [12*LANES-1:0] test10,
    input                 accum10,
    input                 first11,
    input                 slot,
    input                 update_ok,
    input                 load_now,
    input  [15:0]         init_x,
    input  [15:0]         init_y,
    input  [7:0]          gain_mx,
    input  [3:0]          gain_ex,
    input  [7:0]          gain_my,
    input  [3:0]          gain_ey
);

    dde_ref_path u_path (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .beat      (beat),
        .column    (column),
        .write_buf (write_buf),
        .live      (live),
        .seam6     (seam6),
        .test10    (test10),
        .accum10   (accum10),
        .first11   (first11),
        .slot      (slot),
        .update_ok (update_ok),
        .load_now  (load_now),
        .init_x    (init_x),
        .init_y    (init_y),
        .gain_mx   (gain_mx),
        .gain_ex   (gain_ex),
        .gain_my   (gain_my),
        .gain_ey   (gain_ey),
        .diff      (),
        .off_x     (),
        .off_y     ()
    );

    // Lane load of the path, connected by the script after flattening
    (* keep *) wire lane_load;

    // Toggle the clock and change the inputs only after its rising edge
    always @($global_clock) begin
        if ($initstate) begin
            assume (!clk);
        end else begin
            assume (clk == !$past(clk));
            if (!$rose(clk)) begin
                assume ($stable({rst_n, scan_en, scan_mode, beat, column, write_buf, live, seam6, test10}));
                assume ($stable({accum10, first11, slot, update_ok, load_now, init_x, init_y}));
                assume ($stable({gain_mx, gain_ex, gain_my, gain_ey}));
            end
        end
    end

    // Keep scan shift and scan mode off
    // The check that must fail lets scan shift run instead.
    always @* begin
`ifndef SCAN_SHIFT
        assume (!scan_en);
`endif
        assume (!scan_mode);
    end

    // Remember the slots of the last 3 cycles since the reset
    reg [2:0] slot_history = 3'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_history <= 3'd0;
        end else begin
            slot_history <= {slot_history[1:0], slot};
        end
    end

    // Load every lane 3 cycles after a slot
    always @* begin
        assert (!(rst_n && slot_history[2]) || lane_load);
    end

`ifdef LOAD_ORDER
    // Start with the power-up reset
    // The check that must fail leaves it out.
`ifndef NO_POWER_UP_RESET
    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end
    end
`endif

    // Load the lanes only 3 cycles after a slot
    always @* begin
        assert (!lane_load || slot_history[2]);
    end
`endif

endmodule
