// Scan shift through every chain

`timescale 1ns/1ps

// Design under test, given by a derivative's design file
`ifndef DDE_LANES
`define DDE_LANES 8
`endif
`ifndef DDE_SCAN_CHAINS
`define DDE_SCAN_CHAINS 17
`endif

module dde_scan_tb;

  logic clk = 1'b0;
  logic [`DDE_SCAN_CHAINS-1:0] scan_in;
  wire [`DDE_SCAN_CHAINS-1:0] scan_out;
  wire [14*`DDE_LANES-1:0] diff_data;
  wire diff_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;

`ifdef DDE6
  dde6 dut (
`else
  dde dut (
`endif
    .clk_pix     (clk),
    .rst_pix_n   (1'b0),
    .ref_l_data  ('0),
    .ref_l_valid (1'b0),
    .ref_l_sol   (1'b0),
    .ref_r_data  ('0),
    .ref_r_valid (1'b0),
    .ref_r_sol   (1'b0),
    .test_data   ('0),
    .test_valid  (1'b0),
    .test_sol    (1'b0),
    .diff_data   (diff_data),
    .diff_valid  (diff_valid),
    .clk_reg     (clk),
    .rst_reg_n   (1'b0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "chains.svh"

  // Both clocks at the shift period
  always #20.0 clk = ~clk;

  logic [LONGEST-1:0] first_pattern [CHAINS];
  logic [LONGEST-1:0] second_pattern [CHAINS];
  int unsigned errors;
  int unsigned compared;
  bit shuffle;

  // Draw the patterns
  task automatic draw(input int seed);
    int unsigned state;
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LONGEST; bit_index++) begin
        state = state * 1103515245 + 12345;
        first_pattern[chain][bit_index] = state[16];
        state = state * 1103515245 + 12345;
        second_pattern[chain][bit_index] = state[16];
      end
    end
  endtask

  initial begin
    errors = 0;
    compared = 0;
    draw(7);
    scan_in = '0;
    repeat (4) @(posedge clk);

    // Shift the first pattern in
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = LONGEST - LENGTH[chain];
        scan_in[chain] = (cycle >= offset) ? first_pattern[chain][cycle - offset] : 1'b0;
      end
    end
    @(negedge clk);
    $display("scan: first pattern shifted in, %0d cycles", LONGEST);

    // Compare every flop with its place in the chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [LONGEST-1:0] held;
      held = probe(chain);
      for (int position = 0; position < LENGTH[chain]; position++) begin
        compared++;
        if (held[position] !== first_pattern[chain][LENGTH[chain] - 1 - position]) begin
          errors++;
          if (errors < 20) $display("scan: chain %0d flop %0d holds %b", chain, position, held[position]);
        end
      end
    end
    $display("scan: %0d flops compared, %0d wrong", compared, errors);

    // Shift out through the ports while the second pattern goes in
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          compared++;
          if (scan_out[chain] !== (first_pattern[chain][cycle] ^ INVERTS[chain])) begin
            errors++;
            if (errors < 40) $display("scan: scan_out[%0d] bit %0d is %b", chain, cycle, scan_out[chain]);
          end
        end
        scan_in[chain] = second_pattern[chain][cycle];
      end
      @(negedge clk);
    end

    $display("scan: %0d bits compared, %0d wrong", compared, errors);
    if (errors != 0 || compared == 0) begin
      $display("SCAN FAIL");
      $error("scan chains broken");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
