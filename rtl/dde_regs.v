// Register block

module dde_regs #(
    parameter LANES = 8
) (
    input             clk_reg,
    input             rst_n,
    input             reg_req,
    input             reg_write,
    input      [7:0]  reg_addr,
    input      [31:0] reg_wdata,
    output            reg_ack,
    output     [31:0] reg_rdata,
    output reg [11:0] set_thr_bright,
    output reg [11:0] set_thr_dark,
    output reg [7:0]  set_gain_mx,
    output reg [3:0]  set_gain_ex,
    output reg [7:0]  set_gain_my,
    output reg [3:0]  set_gain_ey,
    output reg [15:0] set_init_lx,
    output reg [15:0] set_init_ly,
    output reg [15:0] set_init_rx,
    output reg [15:0] set_init_ry,
    output reg [3:0]  set_seam_mask,
    output            apply_pulse,
    output            apply_load,
    input             apply_pending,
    input             load_pending,
    input      [15:0] drift_lx,
    input      [15:0] drift_ly,
    input      [15:0] drift_rx,
    input      [15:0] drift_ry,
    input             drift_valid,
    input      [15:0] drift_count,
    input             snap_primed,
    input      [5:0]  event_pulse,
    input             pix_in_reset
);

    // Register map
    localparam [7:0] ADDR_ID          = 8'h00;
    localparam [7:0] ADDR_CTRL        = 8'h01;
    localparam [7:0] ADDR_STATUS      = 8'h02;
    localparam [7:0] ADDR_THRESH      = 8'h04;
    localparam [7:0] ADDR_GAIN        = 8'h05;
    localparam [7:0] ADDR_INIT_L      = 8'h06;
    localparam [7:0] ADDR_INIT_R      = 8'h07;
    localparam [7:0] ADDR_SEAM_MASK   = 8'h08;
    localparam [7:0] ADDR_DRIFT_L     = 8'h10;
    localparam [7:0] ADDR_DRIFT_R     = 8'h11;
    localparam [7:0] ADDR_DRIFT_COUNT = 8'h12;

    localparam [7:0] LANES_CODE = LANES;

    // Reset values
    localparam [11:0] THR_BRIGHT_RESET = 12'h100;
    localparam [11:0] THR_DARK_RESET   = 12'h100;
    localparam [3:0]  SEAM_MASK_RESET  = 4'hF;

    reg        ack_q;
    reg [31:0] rdata_q;
    reg [5:0]  error_q;
    reg        pix_reset_q;
    reg [31:0] read_value;

    // Decode the access
    wire access       = reg_req & ~ack_q;
    wire write_access = access & reg_write;
    wire read_access  = access & ~reg_write;
    wire write_status = write_access & (reg_addr == ADDR_STATUS);
    wire write_thresh = write_access & (reg_addr == ADDR_THRESH);
    wire write_gain   = write_access & (reg_addr == ADDR_GAIN);
    wire write_init_l = write_access & (reg_addr == ADDR_INIT_L);
    wire write_init_r = write_access & (reg_addr == ADDR_INIT_R);
    wire write_seam   = write_access & (reg_addr == ADDR_SEAM_MASK);

    assign apply_pulse = write_access & (reg_addr == ADDR_CTRL) & reg_wdata[0];
    assign apply_load  = reg_wdata[1];

    // Acknowledge and read data
    always @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            ack_q <= reg_req;
            if (read_access) begin
                rdata_q <= read_value;
            end else if (!reg_req) begin
                rdata_q <= 32'd0;
            end
        end
    end

    assign reg_ack   = ack_q;
    assign reg_rdata = rdata_q;

    // Settings
    always @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            set_thr_bright <= THR_BRIGHT_RESET;
            set_thr_dark   <= THR_DARK_RESET;
        end else if (write_thresh) begin
            set_thr_bright <= reg_wdata[11:0];
            set_thr_dark   <= reg_wdata[27:16];
        end
    end

    always @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            set_gain_mx <= 8'd0;
            set_gain_ex <= 4'd0;
            set_gain_my <= 8'd0;
            set_gain_ey <= 4'd0;
        end else if (write_gain) begin
            set_gain_mx <= reg_wdata[7:0];
            set_gain_ex <= reg_wdata[11:8];
            set_gain_my <= reg_wdata[23:16];
            set_gain_ey <= reg_wdata[27:24];
        end
    end

    always @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            set_init_lx <= 16'd0;
            set_init_ly <= 16'd0;
        end else if (write_init_l) begin
            set_init_lx <= reg_wdata[15:0];
            set_init_ly <= reg_wdata[31:16];
        end
    end

    always @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            set_init_rx <= 16'd0;
            set_init_ry <= 16'd0;
        end else if (write_init_r) begin
            set_init_rx <= reg_wdata[15:0];
            set_init_ry <= reg_wdata[31:16];
        end
    end

    always @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            set_seam_mask <= SEAM_MASK_RESET;
        end else if (write_seam) begin
            set_seam_mask <= reg_wdata[3:0];
        end
    end

    // Sticky status bits
    // An event in the cycle of its own clear wins, so that no error is lost.
    wire [5:0] error_clear     = {6{write_status}} & reg_wdata[13:8];
    wire       pix_reset_clear = write_status & reg_wdata[15];

    always @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            error_q     <= 6'd0;
            pix_reset_q <= 1'b0;
        end else begin
            error_q     <= (error_q & ~error_clear) | event_pulse;
            pix_reset_q <= (pix_reset_q & ~pix_reset_clear) | pix_in_reset;
        end
    end

    // Read multiplexer
    // The drift copies are never reset, so they read as zero until the
    // first snapshot after the register reset has arrived.
    wire        primed       = drift_valid & snap_primed;
    wire [31:0] status_value = {16'd0, pix_reset_q, 1'b0, error_q, 5'd0, primed, load_pending, apply_pending};
    wire [31:0] drift_l      = drift_valid ? {drift_ly, drift_lx} : 32'd0;
    wire [31:0] drift_r      = drift_valid ? {drift_ry, drift_rx} : 32'd0;

    always @(*) begin
        case (reg_addr)
            ADDR_ID:          read_value = {24'hDDE000, LANES_CODE};
            ADDR_STATUS:      read_value = status_value;
            ADDR_THRESH:      read_value = {4'd0, set_thr_dark, 4'd0, set_thr_bright};
            ADDR_GAIN:        read_value = {4'd0, set_gain_ey, set_gain_my, 4'd0, set_gain_ex, set_gain_mx};
            ADDR_INIT_L:      read_value = {set_init_ly, set_init_lx};
            ADDR_INIT_R:      read_value = {set_init_ry, set_init_rx};
            ADDR_SEAM_MASK:   read_value = {28'd0, set_seam_mask};
            ADDR_DRIFT_L:     read_value = drift_l;
            ADDR_DRIFT_R:     read_value = drift_r;
            ADDR_DRIFT_COUNT: read_value = {16'd0, drift_count};
            default:          read_value = 32'd0;
        endcase
    end

endmodule
