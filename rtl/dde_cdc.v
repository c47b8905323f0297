// Settings and drift crossings

module dde_cdc #(
    parameter LANES = 8
) (
    input             clk_reg,
    input             rst_reg_n,
    input      [11:0] set_thr_bright,
    input      [11:0] set_thr_dark,
    input      [7:0]  set_gain_mx,
    input      [3:0]  set_gain_ex,
    input      [7:0]  set_gain_my,
    input      [3:0]  set_gain_ey,
    input      [15:0] set_init_lx,
    input      [15:0] set_init_ly,
    input      [15:0] set_init_rx,
    input      [15:0] set_init_ry,
    input      [3:0]  set_seam_mask,
    input             apply_pulse,
    input             apply_load,
    output            apply_pending,
    output            load_pending,
    output reg [15:0] drift_lx,
    output reg [15:0] drift_ly,
    output reg [15:0] drift_rx,
    output reg [15:0] drift_ry,
    output reg        drift_valid,
    output reg [15:0] drift_count,
    output reg        snap_primed,
    output     [5:0]  event_pulse,
    output            pix_in_reset,
    input             clk_pix,
    input             rst_pix_n,
    input             scan_en,
    input             slot,
    output reg [11:0] act_thr_bright,
    output reg [11:0] act_thr_dark,
    output reg [7:0]  act_gain_mx,
    output reg [3:0]  act_gain_ex,
    output reg [7:0]  act_gain_my,
    output reg [3:0]  act_gain_ey,
    output reg [3:0]  act_seam_mask,
    output            load_now,
    output     [15:0] init_lx,
    output     [15:0] init_ly,
    output     [15:0] init_rx,
    output     [15:0] init_ry,
    input             snap,
    input      [15:0] off_lx,
    input      [15:0] off_ly,
    input      [15:0] off_rx,
    input      [15:0] off_ry,
    input             line_primed,
    input      [5:0]  event_in
);

    // Register defaults
    localparam [11:0] THR_BRIGHT_RESET = 12'h100;
    localparam [11:0] THR_DARK_RESET   = 12'h100;
    localparam [3:0]  SEAM_MASK_RESET  = 4'hF;

    // Handshake and status flags
    reg apply_req_q;
    reg apply_ack_q;
    reg staged_q;
    reg staged_load_q;
    reg snap_req_q;
    reg snap_ack_q;

    // Settings, register side

    reg  request_q;
    reg  load_request_q;
    reg  apply_seen_q;
    wire apply_ack_sync;
    wire staged_sync;
    wire staged_load_sync;
    wire held_clk;

    reg [11:0] held_thr_bright;
    reg [11:0] held_thr_dark;
    reg [7:0]  held_gain_mx;
    reg [3:0]  held_gain_ex;
    reg [7:0]  held_gain_my;
    reg [3:0]  held_gain_ey;
    reg [15:0] held_init_lx;
    reg [15:0] held_init_ly;
    reg [15:0] held_init_rx;
    reg [15:0] held_init_ry;
    reg [3:0]  held_seam_mask;
    reg        held_load;

    wire apply_with_load = apply_pulse & apply_load;
    wire apply_idle      = ~apply_req_q & ~apply_ack_sync;
    wire apply_start     = request_q & apply_idle;

    // Queue the apply and run the request
    // An apply that meets the start edge is already in the set that is
    // copied on that edge, so it is taken by this transfer.
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            request_q      <= 1'b0;
            load_request_q <= 1'b0;
            apply_req_q    <= 1'b0;
            apply_seen_q   <= 1'b0;
        end else begin
            request_q      <= (request_q | apply_pulse) & ~apply_start;
            load_request_q <= (load_request_q | apply_with_load) & ~apply_start;
            apply_req_q    <= apply_start | (apply_req_q & ~apply_ack_sync);
            apply_seen_q   <= apply_seen_q | apply_start;
        end
    end

    // Hold the set for the transfer
    dde_clock_gate u_held_gate (
        .clk     (clk_reg),
        .enable  (apply_start),
        .scan_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        held_thr_bright <= set_thr_bright;
        held_thr_dark   <= set_thr_dark;
        held_gain_mx    <= set_gain_mx;
        held_gain_ex    <= set_gain_ex;
        held_gain_my    <= set_gain_my;
        held_gain_ey    <= set_gain_ey;
        held_init_lx    <= set_init_lx;
        held_init_ly    <= set_init_ly;
        held_init_rx    <= set_init_rx;
        held_init_ry    <= set_init_ry;
        held_seam_mask  <= set_seam_mask;
        held_load       <= load_request_q | apply_with_load;
    end

    // Report pending sets
    // A set staged before a register reset is not reported, because the
    // register domain has nothing pending after its reset.
    assign apply_pending = request_q | apply_req_q | (apply_seen_q & staged_sync);
    assign load_pending  = load_request_q | (apply_req_q & held_load) | (apply_seen_q & staged_load_sync);

    dde_sync u_apply_ack_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (apply_ack_q),
        .q     (apply_ack_sync)
    );

    dde_sync u_staged_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (staged_q),
        .q     (staged_sync)
    );

    dde_sync u_staged_load_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (staged_load_q),
        .q     (staged_load_sync)
    );

    // Settings, pixel side

    wire apply_req_sync;
    wire staged_clk;
    wire active_clk;

    reg [11:0] staged_thr_bright;
    reg [11:0] staged_thr_dark;
    reg [7:0]  staged_gain_mx;
    reg [3:0]  staged_gain_ex;
    reg [7:0]  staged_gain_my;
    reg [3:0]  staged_gain_ey;
    reg [15:0] staged_init_lx;
    reg [15:0] staged_init_ly;
    reg [15:0] staged_init_rx;
    reg [15:0] staged_init_ry;
    reg [3:0]  staged_seam_mask;

    wire capture  = apply_req_sync & ~apply_ack_q;
    wire activate = slot & staged_q;

    dde_sync u_apply_req_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (apply_req_q),
        .q     (apply_req_sync)
    );

    // Acknowledge and track the staged set
    // The load bit is ORed into the staged set, so that a later apply
    // without it cannot drop a load that no slot has used yet.
    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            apply_ack_q   <= 1'b0;
            staged_q      <= 1'b0;
            staged_load_q <= 1'b0;
        end else begin
            apply_ack_q   <= apply_req_sync;
            staged_q      <= capture | (staged_q & ~slot);
            staged_load_q <= (capture & held_load) | (staged_load_q & ~slot);
        end
    end

    // Stage the held set
    dde_clock_gate u_staged_gate (
        .clk     (clk_pix),
        .enable  (capture),
        .scan_en (scan_en),
        .gclk    (staged_clk)
    );

    always @(posedge staged_clk) begin
        staged_thr_bright <= held_thr_bright;
        staged_thr_dark   <= held_thr_dark;
        staged_gain_mx    <= held_gain_mx;
        staged_gain_ex    <= held_gain_ex;
        staged_gain_my    <= held_gain_my;
        staged_gain_ey    <= held_gain_ey;
        staged_init_lx    <= held_init_lx;
        staged_init_ly    <= held_init_ly;
        staged_init_rx    <= held_init_rx;
        staged_init_ry    <= held_init_ry;
        staged_seam_mask  <= held_seam_mask;
    end

    // Activate at the slot
    // The gate also opens during reset, because a simulator applies an
    // asynchronous reset only on its edge and the reset may be low from the
    // start.
    dde_clock_gate u_active_gate (
        .clk     (clk_pix),
        .enable  (activate | ~rst_pix_n),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always @(posedge active_clk or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            act_thr_bright <= THR_BRIGHT_RESET;
            act_thr_dark   <= THR_DARK_RESET;
            act_gain_mx    <= 8'd0;
            act_gain_ex    <= 4'd0;
            act_gain_my    <= 8'd0;
            act_gain_ey    <= 4'd0;
            act_seam_mask  <= SEAM_MASK_RESET;
        end else begin
            act_thr_bright <= staged_thr_bright;
            act_thr_dark   <= staged_thr_dark;
            act_gain_mx    <= staged_gain_mx;
            act_gain_ex    <= staged_gain_ex;
            act_gain_my    <= staged_gain_my;
            act_gain_ey    <= staged_gain_ey;
            act_seam_mask  <= staged_seam_mask;
        end
    end

    assign load_now = activate & staged_load_q;
    assign init_lx  = staged_init_lx;
    assign init_ly  = staged_init_ly;
    assign init_rx  = staged_init_rx;
    assign init_ry  = staged_init_ry;

    // Drift, pixel side

    wire       snap_ack_sync;
    reg        slot_pending_q;
    reg  [5:0] events_q;
    wire       snapshot_clk;

    reg [15:0] snapshot_lx;
    reg [15:0] snapshot_ly;
    reg [15:0] snapshot_rx;
    reg [15:0] snapshot_ry;
    reg        snapshot_primed;
    reg [5:0]  snapshot_events;
    reg        snapshot_slot;

    wire snap_idle  = ~snap_req_q & ~snap_ack_sync;
    wire snap_start = snap_idle & (slot_pending_q | (|events_q));

    dde_sync u_snap_ack_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (snap_ack_q),
        .q     (snap_ack_sync)
    );

    // Collect slots and events
    // A pixel reset clears snap_req_q while the register side may still be
    // taking the old request. It must therefore last 4 clk_reg cycles, or
    // the snapshot could be reloaded under that capture.
    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            slot_pending_q <= 1'b0;
            events_q       <= 6'd0;
            snap_req_q     <= 1'b0;
        end else begin
            slot_pending_q <= snap | (slot_pending_q & ~snap_start);
            events_q       <= event_in | (events_q & ~{6{snap_start}});
            snap_req_q     <= snap_start | (snap_req_q & ~snap_ack_sync);
        end
    end

    // Take the snapshot
    dde_clock_gate u_snapshot_gate (
        .clk     (clk_pix),
        .enable  (snap_start),
        .scan_en (scan_en),
        .gclk    (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_lx     <= off_lx;
        snapshot_ly     <= off_ly;
        snapshot_rx     <= off_rx;
        snapshot_ry     <= off_ry;
        snapshot_primed <= line_primed;
        snapshot_events <= events_q;
        snapshot_slot   <= slot_pending_q;
    end

    // Drift, register side

    wire snap_req_sync;
    wire drift_clk;

    wire snap_capture = snap_req_sync & ~snap_ack_q;
    wire slot_capture = snap_capture & snapshot_slot;

    dde_sync u_snap_req_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (snap_req_q),
        .q     (snap_req_sync)
    );

    // Acknowledge and count
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            snap_ack_q  <= 1'b0;
            drift_valid <= 1'b0;
            drift_count <= 16'd0;
        end else begin
            snap_ack_q  <= snap_req_sync;
            drift_valid <= drift_valid | slot_capture;
            if (slot_capture) begin
                drift_count <= drift_count + 16'd1;
            end
        end
    end

    // Copy the snapshot of a slot
    // An error's snapshot carries only its events. Its offsets are not counted,
    // so loading them would let DRIFT_L and DRIFT_R change under one DRIFT_COUNT.
    dde_clock_gate u_drift_gate (
        .clk     (clk_reg),
        .enable  (slot_capture),
        .scan_en (scan_en),
        .gclk    (drift_clk)
    );

    always @(posedge drift_clk) begin
        drift_lx    <= snapshot_lx;
        drift_ly    <= snapshot_ly;
        drift_rx    <= snapshot_rx;
        drift_ry    <= snapshot_ry;
        snap_primed <= snapshot_primed;
    end

    assign event_pulse = {6{snap_capture}} & snapshot_events;

    // Flag the pixel reset
    dde_sync u_pix_reset_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (~rst_pix_n),
        .q     (pix_in_reset)
    );

endmodule
