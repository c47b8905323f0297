// Input registers and line timing

module dde_input #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input  [12*LANES-1:0] ref_l_data,
    input                 ref_l_valid,
    input                 ref_l_sol,
    input  [12*LANES-1:0] ref_r_data,
    input                 ref_r_valid,
    input                 ref_r_sol,
    input  [12*LANES-1:0] test_data,
    input                 test_valid,
    input                 test_sol,
    output [12*LANES-1:0] live_l,
    output [12*LANES-1:0] live_r,
    output                beat,
    output [7:0]          column,
    output [1:0]          write_buf,
    output [3:0]          seam6,
    output [12*LANES-1:0] test10,
    output                accum10,
    output                first11,
    output                valid11,
    output [3:0]          seam11,
    output                slot,
    output                update_ok,
    output                snap,
    output                line_primed,
    output [5:0]          events
);

    localparam BEAT_BITS = 12 * LANES;

    // Register the ports
    reg [BEAT_BITS-1:0] ref_l_data_q;
    reg [BEAT_BITS-1:0] ref_r_data_q;
    reg [BEAT_BITS-1:0] test_data_q;
    reg                 ref_l_valid_q;
    reg                 ref_l_sol_q;
    reg                 ref_r_valid_q;
    reg                 ref_r_sol_q;
    reg                 test_valid_q;
    reg                 test_sol_q;

    always @(posedge clk) begin
        ref_l_data_q <= ref_l_data;
        ref_r_data_q <= ref_r_data;
        test_data_q  <= test_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_l_valid_q <= 1'b0;
            ref_l_sol_q   <= 1'b0;
            ref_r_valid_q <= 1'b0;
            ref_r_sol_q   <= 1'b0;
            test_valid_q  <= 1'b0;
            test_sol_q    <= 1'b0;
        end else begin
            ref_l_valid_q <= ref_l_valid;
            ref_l_sol_q   <= ref_l_sol;
            ref_r_valid_q <= ref_r_valid;
            ref_r_sol_q   <= ref_r_sol;
            test_valid_q  <= test_valid;
            test_sol_q    <= test_sol;
        end
    end

    // Hold the line state
    reg       started_q;
    reg       in_line_q;
    reg       done_q;
    reg       broken_q;
    reg       primed_q;
    reg       slot_primed_q;
    reg       upd_bad_q;
    reg [7:0] col_q;
    reg [1:0] stored_q;
    reg [1:0] wbuf_q;
    reg [5:0] since_q;

    // Classify the beat
    // The left reference sets the line timing. A misaligned cycle is never
    // taken, so a start-of-line in it leaves the line to be ignored. Outside
    // a line a misalign is only reported.
    wire misalign   = (ref_r_valid_q ^ ref_l_valid_q) | (ref_r_sol_q ^ ref_l_sol_q);
    wire left_sol   = ref_l_valid_q & ref_l_sol_q;
    wire left_beat  = ref_l_valid_q & ~ref_l_sol_q;
    wire start      = left_sol & ~misalign;
    wire cont       = left_beat & in_line_q & ~misalign;
    wire take       = start | cont;
    wire last       = cont & (col_q == 8'd255);

    // Detect stream errors
    wire early      = left_sol & in_line_q;
    wire short      = left_sol & done_q & (since_q < 6'd33);
    wire long       = left_beat & done_q;
    wire gap        = in_line_q & ~ref_l_valid_q;
    wire test_bad   = test_valid_q & (~ref_l_valid_q | (test_sol_q ^ ref_l_sol_q));
    wire breaks     = (misalign & (in_line_q | left_sol)) | early | short | long | gap;

    // Decide priming and comparison
    wire primed_new = (stored_q == 2'd2) & ~early & ~short;
    wire primed_now = start ? primed_new : primed_q;
    wire compare    = take & test_valid_q & primed_now;

    // Address the macros
    // The column and the write pointer leave out the misalign test to keep
    // it off the address path. A beat that is not taken makes no access.
    wire [7:0] col       = ref_l_sol_q ? 8'd0 : col_q;
    wire [1:0] wbuf_next = (wbuf_q == 2'd2) ? 2'd0 : wbuf_q + 2'd1;
    wire [1:0] wbuf_now  = (ref_l_sol_q & started_q) ? wbuf_next : wbuf_q;

    // Count stored lines and the blanking
    wire [1:0] stored_inc = (stored_q == 2'd2) ? 2'd2 : stored_q + 2'd1;
    wire       counting   = (since_q != 6'd0) & (since_q != 6'd33);

    // Skip the update after a late beat
    // A valid left beat captured before the slot edge cancels the update,
    // so the beat in the input register counts as well.
    wire late_now = ref_l_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q     <= 1'b0;
            in_line_q     <= 1'b0;
            done_q        <= 1'b0;
            broken_q      <= 1'b0;
            primed_q      <= 1'b0;
            slot_primed_q <= 1'b0;
            upd_bad_q     <= 1'b0;
            col_q         <= 8'd0;
            stored_q      <= 2'd0;
            wbuf_q        <= 2'd0;
            since_q       <= 6'd0;
        end else begin
            if (start) begin
                started_q <= 1'b1;
                in_line_q <= 1'b1;
                broken_q  <= short;
                primed_q  <= primed_new;
                wbuf_q    <= wbuf_now;
            end else if (last | gap | misalign) begin
                in_line_q <= 1'b0;
            end

            if (take) begin
                col_q <= col + 8'd1;
            end

            if (last) begin
                done_q <= 1'b1;
            end else if (left_sol) begin
                done_q <= 1'b0;
            end

            if (breaks) begin
                stored_q <= 2'd0;
            end else if (last & ~broken_q) begin
                stored_q <= stored_inc;
            end

            if (last) begin
                since_q       <= 6'd1;
                upd_bad_q     <= broken_q;
                slot_primed_q <= primed_q;
            end else begin
                upd_bad_q <= upd_bad_q | late_now;
                if (counting) begin
                    since_q <= since_q + 6'd1;
                end
            end
        end
    end

    // Pulse the update slot
    // The slot register rises on the 19th edge after the last beat, so the
    // offsets load on the 20th.
    reg slot_q;
    reg snap_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 1'b0;
            snap_q <= 1'b0;
        end else begin
            slot_q <= (since_q == 6'd18);
            snap_q <= slot_q;
        end
    end

    // Register the error pulses
    reg [5:0] events_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_q <= 6'd0;
        end else begin
            events_q <= {short, gap, long, early, test_bad, misalign};
        end
    end

    // Qualify each column once two more beats are known
    // A column is valid when beats t+1 and t+2 belong to its line, or when
    // they lie beyond column 255.
    wire [3:0] seam_now = {col == 8'd255, col == 8'd254, col == 8'd1, col == 8'd0};
    wire       first_now = take & (col == 8'd2);

    reg        cont1_q;
    reg        compare1_q;
    reg        compare2_q;
    reg [43:0] seam_pipe;
    reg [10:0] first_pipe;
    reg [8:0]  valid_pipe;
    reg        accum10_q;

    wire       end2   = seam_pipe[7];
    wire       near2  = seam_pipe[6];
    wire [3:0] seam9  = seam_pipe[35:32];
    wire       valid3 = compare2_q & (end2 | cont1_q) & (end2 | near2 | cont);

    always @(posedge clk) begin
        seam_pipe <= {seam_pipe[39:0], seam_now};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cont1_q    <= 1'b0;
            compare1_q <= 1'b0;
            compare2_q <= 1'b0;
            first_pipe <= 11'd0;
            valid_pipe <= 9'd0;
            accum10_q  <= 1'b0;
        end else begin
            cont1_q    <= cont;
            compare1_q <= compare;
            compare2_q <= compare1_q;
            first_pipe <= {first_pipe[9:0], first_now};
            valid_pipe <= {valid_pipe[7:0], valid3};
            accum10_q  <= valid_pipe[6] & ~(|seam9);
        end
    end

    // Delay the test beat to the difference stage
    reg [10*BEAT_BITS-1:0] test_pipe;

    always @(posedge clk) begin
        test_pipe <= {test_pipe[9*BEAT_BITS-1:0], test_data_q};
    end

    assign live_l      = ref_l_data_q;
    assign live_r      = ref_r_data_q;
    assign beat        = take;
    assign column      = col;
    assign write_buf   = wbuf_now;
    assign seam6       = seam_pipe[23:20];
    assign test10      = test_pipe[10*BEAT_BITS-1:9*BEAT_BITS];
    assign accum10     = accum10_q;
    assign first11     = first_pipe[10];
    assign valid11     = valid_pipe[8];
    assign seam11      = seam_pipe[43:40];
    assign slot        = slot_q;
    assign update_ok   = ~(upd_bad_q | late_now);
    assign snap        = snap_q;
    assign line_primed = slot_primed_q;
    assign events      = events_q;

endmodule
