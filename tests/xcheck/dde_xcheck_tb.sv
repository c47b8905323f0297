// Four-state check after reset

`timescale 1ns/1ps

// Design under test, given by a derivative's design file
`ifndef DDE_LANES
`define DDE_LANES 8
`endif
`ifndef DDE_SCAN_CHAINS
`define DDE_SCAN_CHAINS 17
`endif

module dde_xcheck_tb;

  localparam int LANES = `DDE_LANES;

  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_pix_n;
  logic rst_reg_n;
  logic [12*LANES-1:0] ref_l_data;
  logic [12*LANES-1:0] ref_r_data;
  logic [12*LANES-1:0] test_data;
  logic ref_l_valid;
  logic ref_l_sol;
  logic ref_r_valid;
  logic ref_r_sol;
  logic test_valid;
  logic test_sol;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic scan_en;
  logic scan_mode;
  logic [`DDE_SCAN_CHAINS-1:0] scan_in;
  wire [14*LANES-1:0] diff_data;
  wire diff_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [`DDE_SCAN_CHAINS-1:0] scan_out;

  int unsigned checked;
  int unsigned unknown;
  int unsigned outputs;
  bit skip_reset;
  bit judging;

`ifdef DDE6
  dde6 dut (
`else
  dde dut (
`endif
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .ref_l_data  (ref_l_data),
    .ref_l_valid (ref_l_valid),
    .ref_l_sol   (ref_l_sol),
    .ref_r_data  (ref_r_data),
    .ref_r_valid (ref_r_valid),
    .ref_r_sol   (ref_r_sol),
    .test_data   (test_data),
    .test_valid  (test_valid),
    .test_sol    (test_sol),
    .diff_data   (diff_data),
    .diff_valid  (diff_valid),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks at the base periods
  always #3.215 clk_pix = ~clk_pix;
  always #20.0 clk_reg = ~clk_reg;

  // Judge the control outputs on every edge
  always @(posedge clk_pix) begin
    if (judging) begin
      checked++;
      if (diff_valid === 1'b1) outputs++;
      if ($isunknown(diff_valid)) begin
        unknown++;
        $display("xcheck: diff_valid unknown at %0t", $time);
      end else if (!diff_valid && $isunknown(diff_data)) begin
        unknown++;
        $display("xcheck: diff_data unknown while invalid at %0t", $time);
      end
    end
  end

  always @(posedge clk_reg) begin
    if (judging) begin
      checked++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        $display("xcheck: reg_ack unknown at %0t", $time);
      end else if (!reg_ack && $isunknown(reg_rdata)) begin
        unknown++;
        $display("xcheck: reg_rdata unknown while idle at %0t", $time);
      end
      if ($isunknown(scan_out)) begin
        unknown++;
        $display("xcheck: scan_out unknown at %0t", $time);
      end
    end
  end

  // Send one beat of a line
  task automatic send_beat(input int column, input int line);
    ref_l_valid = 1'b1;
    ref_r_valid = 1'b1;
    ref_l_sol = (column == 0);
    ref_r_sol = (column == 0);
    test_valid = (line > 0);
    test_sol = (line > 0) && (column == 0);
    for (int lane = 0; lane < LANES; lane++) begin
      ref_l_data[12*lane +: 12] = 12'(1000 + 7 * column + 3 * lane + line);
      ref_r_data[12*lane +: 12] = 12'(1010 + 7 * column + 3 * lane + line);
      test_data[12*lane +: 12] = 12'(1005 + 7 * column + 3 * lane + line);
    end
  endtask

  task automatic send_idle();
    ref_l_valid = 1'b0;
    ref_r_valid = 1'b0;
    ref_l_sol = 1'b0;
    ref_r_sol = 1'b0;
    test_valid = 1'b0;
    test_sol = 1'b0;
  endtask

  // Read one register by the four-phase handshake
  task automatic read_register(input logic [7:0] address);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    judging = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ref_l_data = 'x;
    ref_r_data = 'x;
    test_data = 'x;
    send_idle();

    // Hold both resets for their minimum length
    rst_pix_n = skip_reset ? 1'b1 : 1'b0;
    rst_reg_n = skip_reset ? 1'b1 : 1'b0;
    #200.0;
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    judging = 1'b1;
    $display("xcheck: resets released, judging control outputs");

    // Run four lines with blanking data unknown
    for (int line = 0; line < 4; line++) begin
      for (int column = 0; column < 256; column++) begin
        @(negedge clk_pix);
        send_beat(column, line);
      end
      for (int idle = 0; idle < 32; idle++) begin
        @(negedge clk_pix);
        send_idle();
        ref_l_data = 'x;
        ref_r_data = 'x;
        test_data = 'x;
      end
      $display("xcheck: line %0d sent", line);
    end

    // Read the status and drift registers
    read_register(8'h02);
    read_register(8'h10);
    read_register(8'h12);
    repeat (40) @(posedge clk_pix);

    $display("xcheck: %0d checks, %0d valid outputs, %0d unknown", checked, outputs, unknown);
    if (unknown != 0 || checked == 0 || outputs == 0) begin
      $display("XCHECK FAIL");
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
