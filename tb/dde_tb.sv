// Difference engine testbench

`timescale 1ns/1ps

package dde_check_pkg;
  import dde_model_pkg::*;

  // Crossing windows. A set is staged, a snapshot or status change reaches the register
  // domain, within these times of its cause. They bound every uncertain outcome below.
  localparam longint STAGE_WINDOW_PS = 640_000;
  localparam longint SNAPSHOT_LAG_PS = 640_000;
  localparam longint PENDING_LAG_PS = 160_000;
  localparam real REG_PERIOD = 40.0;
  localparam int MAX_CANDIDATES = 16;

  localparam logic [31:0] STATUS_ERRORS = 32'h0000_BF00;

  // Candidate outcomes and the readback checks that depend on crossing windows
  class dde_checker;

    dde_model candidates[$];
    int candidate_serial;
    int failures;
    longint reg_reset_assert_ps;
    longint reg_reset_release_ps;
    bit expect_primed;
    bit drift_count_known;
    int last_drift_count;
    longint last_drift_count_ps;

    function new();
      candidate_serial = 0;
      failures = 0;
      reg_reset_assert_ps = 0;
      reg_reset_release_ps = 0;
      expect_primed = 0;
      drift_count_known = 0;
      last_drift_count = 0;
      last_drift_count_ps = 0;
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= 30) $display("FAIL %0t: %s", $realtime, text);
    endfunction

    function void drop_duplicates();
      dde_model kept[$];
      foreach (candidates[i]) begin
        bit duplicate;
        duplicate = 0;
        foreach (kept[j]) if (kept[j].same_state(candidates[i])) duplicate = 1;
        if (!duplicate) kept.push_back(candidates[i]);
      end
      candidates = kept;
      if (candidates.size() > MAX_CANDIDATES) fail("too many candidate outcomes");
    endfunction

    function string new_name(string base);
      candidate_serial++;
      return $sformatf("%s.%0d", base, candidate_serial);
    endfunction

    // An apply was acknowledged: the set is staged at once or only at the window end
    function void fork_apply(settings_t set, bit load, longint ack_ps);
      dde_model grown[$];
      foreach (candidates[i]) begin
        dde_model early;
        early = candidates[i].copy(new_name(candidates[i].name));
        early.add_event(set, load, ack_ps, ack_ps);
        candidates[i].add_event(set, load, ack_ps + STAGE_WINDOW_PS, ack_ps);
        grown.push_back(candidates[i]);
        grown.push_back(early);
      end
      candidates = grown;
      drop_duplicates();
    endfunction

    // A register reset may cut any transfer that has not yet been staged
    function void fork_register_reset(longint reset_ps);
      dde_model grown[$];
      foreach (candidates[i]) begin
        for (int count = 0; count < candidates[i].events.size(); count++) begin
          dde_model cut;
          cut = candidates[i].copy(new_name(candidates[i].name));
          cut.keep_events(count, reset_ps);
          grown.push_back(cut);
        end
        grown.push_back(candidates[i]);
      end
      candidates = grown;
      drop_duplicates();
    endfunction

    function bit snapshot_matches(snapshot_t shot, int r, int x, int y);
      if (r == 0) return shot.lx == x && shot.ly == y;
      return shot.rx == x && shot.ry == y;
    endfunction

    // Whether a pixel reset began while the snapshot of history entry i may have been in transfer
    function bit snapshot_cut(dde_model model, int i);
      foreach (model.pixel_resets[j])
        if (model.pixel_resets[j] > model.history[i].time_ps &&
            model.pixel_resets[j] <= model.history[i].time_ps + SNAPSHOT_LAG_PS)
          return 1;
      return 0;
    endfunction

    // First history entry whose offsets the register domain may still hold at t_ps
    function int history_start(dde_model model, longint t_ps);
      int start;
      longint limit_ps;
      start = 0;
      foreach (model.history[i])
        if (model.history[i].time_ps <= t_ps - SNAPSHOT_LAG_PS) start = i;

      // a pixel reset soon after a slot may have cut that snapshot, so the one before stays
      for (int i = start; i >= 0; i--) begin
        if (!snapshot_cut(model, i) || i == 0) begin
          start = i;
          break;
        end
      end
      if (t_ps < reg_reset_release_ps + 2 * SNAPSHOT_LAG_PS) begin
        limit_ps = reg_reset_assert_ps;
        for (int i = start; i >= 0; i--)
          if (i < model.history.size() && model.history[i].time_ps <= limit_ps) begin
            start = i;
            break;
          end
      end
      return start;
    endfunction

    // Whether the register domain may still read zero after its own reset
    function bit zero_allowed(dde_model model, longint t_ps);
      foreach (model.history[i])
        if (model.history[i].time_ps >= reg_reset_assert_ps &&
            model.history[i].time_ps <= t_ps - SNAPSHOT_LAG_PS)
          return 0;
      return 1;
    endfunction

    // Whether it must still read zero: no slot's snapshot, not even one that started before
    // the reset, can have reached it. Error snapshots load nothing, so they do not count.
    function bit zero_required(dde_model model, longint t_ps);
      longint from_ps;
      from_ps = reg_reset_assert_ps - SNAPSHOT_LAG_PS;
      foreach (model.history[i])
        if (model.history[i].time_ps >= from_ps && model.history[i].time_ps <= t_ps) return 0;
      return 1;
    endfunction

    function bit drift_allowed(int r, logic [31:0] value, longint t_ps);
      int x, y;
      x = signed16(value[15:0]);
      y = signed16(value[31:16]);
      foreach (candidates[c]) begin
        dde_model model;
        model = candidates[c];
        if (zero_required(model, t_ps)) begin
          if (value == 0) return 1;
          continue;
        end
        if (value == 0 && zero_allowed(model, t_ps)) return 1;
        if (model.history.size() == 0 && value == 0) return 1;
        for (int i = history_start(model, t_ps); i < model.history.size(); i++)
          if (model.history[i].time_ps <= t_ps && snapshot_matches(model.history[i], r, x, y))
            return 1;
      end
      return 0;
    endfunction

    // PRIMED comes with the offsets of the same slot snapshot
    function bit primed_allowed(bit value, longint t_ps);
      foreach (candidates[c]) begin
        dde_model model;
        model = candidates[c];
        if (zero_required(model, t_ps)) begin
          if (!value) return 1;
          continue;
        end
        if (!value && (zero_allowed(model, t_ps) || model.history.size() == 0)) return 1;
        for (int i = history_start(model, t_ps); i < model.history.size(); i++)
          if (model.history[i].time_ps <= t_ps && model.history[i].primed == value) return 1;
      end
      return 0;
    endfunction

    function bit drift_pair_allowed(logic [31:0] left, logic [31:0] right,
                                              longint first_ps, longint last_ps);
      foreach (candidates[c]) begin
        dde_model model;
        model = candidates[c];
        if (left == 0 && right == 0 && zero_allowed(model, last_ps)) return 1;
        if (model.history.size() == 0 && left == 0 && right == 0) return 1;
        for (int i = history_start(model, first_ps); i < model.history.size(); i++)
          if (model.history[i].time_ps <= last_ps &&
              snapshot_matches(model.history[i], 0, signed16(left[15:0]), signed16(left[31:16])) &&
              snapshot_matches(model.history[i], 1, signed16(right[15:0]), signed16(right[31:16])))
            return 1;
      end
      return 0;
    endfunction

    function int slots_between(longint from_ps, longint to_ps);
      int count;
      count = 0;
      if (candidates.size() == 0) return 0;
      foreach (candidates[0].history[i])
        if (candidates[0].history[i].time_ps > from_ps && candidates[0].history[i].time_ps <= to_ps)
          count++;
      return count;
    endfunction

    // Slots whose snapshot no pixel reset can have cut, as in history_start
    function int kept_slots_between(longint from_ps, longint to_ps);
      int count;
      count = 0;
      if (candidates.size() == 0) return 0;
      foreach (candidates[0].history[i])
        if (candidates[0].history[i].time_ps > from_ps &&
            candidates[0].history[i].time_ps <= to_ps && !snapshot_cut(candidates[0], i))
          count++;
      return count;
    endfunction

    function void check_drift_count(logic [31:0] value, longint t_ps);
      int delta, most, least;
      if (value[31:16] != 0) fail($sformatf("DRIFT_COUNT reserved bits %h", value));
      if (drift_count_known && last_drift_count_ps > reg_reset_release_ps) begin
        delta = int'((value[15:0] - last_drift_count[15:0]) & 16'hFFFF);
        most = slots_between(last_drift_count_ps - SNAPSHOT_LAG_PS, t_ps);
        least = kept_slots_between(last_drift_count_ps, t_ps - SNAPSHOT_LAG_PS);
        if (delta > most || delta < least)
          fail($sformatf("DRIFT_COUNT moved by %0d, the model made %0d to %0d slots", delta,
                         least, most));
      end
      drift_count_known = 1;
      last_drift_count = value[15:0];
      last_drift_count_ps = t_ps;
    endfunction

    function string drift_text(int r);
      string text;
      text = "";
      if (candidates.size() == 0) return text;
      for (int i = candidates[0].history.size() - 3; i < candidates[0].history.size(); i++)
        if (i >= 0) begin
          snapshot_t shot;
          shot = candidates[0].history[i];
          if (r == 0) text = {text, $sformatf(" %0d:(%0d,%0d)", shot.time_ps / 1000, shot.lx, shot.ly)};
          else text = {text, $sformatf(" %0d:(%0d,%0d)", shot.time_ps / 1000, shot.rx, shot.ry)};
        end
      return text;
    endfunction

    function void check_status(logic [31:0] value, longint t_ps);
      int status_bit[EVENTS];
      bit apply_ok, load_ok;
      status_bit = '{8, 9, 10, 11, 12, 13, 15};
      if ((value & ~(STATUS_ERRORS | 32'h7)) != 0)
        fail($sformatf("STATUS reserved bits set: %h", value));
      if (candidates.size() == 0) return;
      for (int i = 0; i < EVENTS; i++) begin
        int expect_bit;
        expect_bit = candidates[0].event_expect(i, t_ps, SNAPSHOT_LAG_PS);
        if (expect_bit == 1 && !value[status_bit[i]])
          fail($sformatf("STATUS bit %0d clear, expected set (STATUS %h)", status_bit[i], value));
        if (expect_bit == 0 && value[status_bit[i]])
          fail($sformatf("STATUS bit %0d set, expected clear (STATUS %h)", status_bit[i], value));
      end
      apply_ok = 0;
      load_ok = 0;
      foreach (candidates[c]) begin
        dde_model model;
        bit pending, loading;
        model = candidates[c];
        pending = model.apply_pending();
        loading = model.load_pending();
        if (value[0] == pending) apply_ok = 1;
        if (value[0] && !pending && t_ps <= model.pending_clear_ps + PENDING_LAG_PS) apply_ok = 1;
        if (value[1] == loading) load_ok = 1;
        if (value[1] && !loading && t_ps <= model.load_clear_ps + PENDING_LAG_PS) load_ok = 1;
      end
      if (!apply_ok) fail($sformatf("STATUS.APPLY_PENDING is %0d (STATUS %h)", value[0], value));
      if (!load_ok) fail($sformatf("STATUS.LOAD_PENDING is %0d (STATUS %h)", value[1], value));
      if (expect_primed && !value[2]) fail($sformatf("STATUS.PRIMED clear (STATUS %h)", value));
      if (!primed_allowed(value[2], t_ps))
        fail($sformatf("STATUS.PRIMED is %0d, from no slot snapshot of the model (STATUS %h)",
                       value[2], value));
    endfunction

  endclass

endpackage

// Design under test, given by a derivative's design file
`ifndef DDE_LANES
`define DDE_LANES 8
`endif
`ifndef DDE_SCAN_CHAINS
`define DDE_SCAN_CHAINS 17
`endif

module dde_tb #(
    parameter int LANES = `DDE_LANES
);
  import dde_model_pkg::*;
  import dde_check_pkg::*;

  localparam int PIXEL_BITS = 12 * LANES;
  localparam int DIFF_BITS = 14 * LANES;
  localparam int LATENCY_LIMIT = 15;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_THRESH = 8'h04;
  localparam logic [7:0] ADDR_GAIN = 8'h05;
  localparam logic [7:0] ADDR_INIT_L = 8'h06;
  localparam logic [7:0] ADDR_INIT_R = 8'h07;
  localparam logic [7:0] ADDR_SEAM_MASK = 8'h08;
  localparam logic [7:0] ADDR_DRIFT_L = 8'h10;
  localparam logic [7:0] ADDR_DRIFT_R = 8'h11;
  localparam logic [7:0] ADDR_DRIFT_COUNT = 8'h12;

  // ports
  logic clk_pix;
  logic rst_pix_n;
  logic [PIXEL_BITS-1:0] ref_l_data;
  logic ref_l_valid;
  logic ref_l_sol;
  logic [PIXEL_BITS-1:0] ref_r_data;
  logic ref_r_valid;
  logic ref_r_sol;
  logic [PIXEL_BITS-1:0] test_data;
  logic test_valid;
  logic test_sol;
  wire [DIFF_BITS-1:0] diff_data;
  wire diff_valid;
  logic clk_reg;
  logic rst_reg_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [`DDE_SCAN_CHAINS-1:0] scan_in;
  wire [`DDE_SCAN_CHAINS-1:0] scan_out;

`ifdef DDE6
  dde6 dut (
`else
  dde dut (
`endif
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .ref_l_data(ref_l_data),
    .ref_l_valid(ref_l_valid),
    .ref_l_sol(ref_l_sol),
    .ref_r_data(ref_r_data),
    .ref_r_valid(ref_r_valid),
    .ref_r_sol(ref_r_sol),
    .test_data(test_data),
    .test_valid(test_valid),
    .test_sol(test_sol),
    .diff_data(diff_data),
    .diff_valid(diff_valid),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control and failures

  string test_name;
  string next_test;
  int seed;
  real pix_period;
  dde_checker board = new();
  longint watchdog_ns;

  function automatic void fail(string text);
    board.fail(text);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Stimulus random numbers, independent of the simulator
  logic [63:0] rng_state;

  function automatic int unsigned rng32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng32() % (high - low + 1));
  endfunction

  function automatic real rng_real(real low, real high);
    return low + (high - low) * (real'(rng32() % 1000000) / 1000000.0);
  endfunction

  // Clocks

  initial begin
    clk_pix = 0;
    pix_period = 6.430;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 6.430;
    forever begin
      #(pix_period / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  // Start clk_reg off the pixel grid so the phase between them keeps moving
  initial begin
    clk_reg = 0;
    #(1.37);
    forever begin
      #(REG_PERIOD / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // Pixel-side sampling

  longint pix_edge;
  longint pix_edge_ps;
  logic [2:0] rst_history;
  logic cap_lv, cap_ls, cap_rv, cap_rs, cap_tv, cap_ts;
  logic [PIXEL_BITS-1:0] cap_ld, cap_rd, cap_td;
  longint reg_edge_ps;

  initial begin
    pix_edge = 0;
    pix_edge_ps = 0;
    rst_history = 3'b000;
    reg_edge_ps = 0;
  end

  always @(posedge clk_pix) begin
    pix_edge = pix_edge + 1;
    pix_edge_ps = now_ps();
    rst_history = {rst_history[1:0], rst_pix_n === 1'b1};
    cap_lv = ref_l_valid;
    cap_ls = ref_l_sol;
    cap_rv = ref_r_valid;
    cap_rs = ref_r_sol;
    cap_tv = test_valid;
    cap_ts = test_sol;
    cap_ld = ref_l_data;
    cap_rd = ref_r_data;
    cap_td = test_data;
  end

  always @(posedge clk_reg) reg_edge_ps = now_ps();

  // Candidate models

  bit checking;
  int output_count;
  int latency_min;
  int latency_max;
  int edge_latency[4];
  int primed_beats;
  int seam_outputs[LANES][4];
  int seam_nonzero[LANES][4];

  initial begin
    checking = 0;
    output_count = 0;
    latency_min = 1000;
    latency_max = -1;
    primed_beats = 0;
    foreach (edge_latency[i]) edge_latency[i] = -1;
    clear_seam_counts();
  end

  function automatic void clear_seam_counts();
    foreach (seam_outputs[k, i]) begin
      seam_outputs[k][i] = 0;
      seam_nonzero[k][i] = 0;
    end
  endfunction

  // Count outputs and nonzero differences at the four seam columns of each lane
  function automatic void count_seam_columns(int column, logic [DIFF_BITS-1:0] data);
    int index;
    case (column)
      0: index = 0;
      1: index = 1;
      254: index = 2;
      255: index = 3;
      default: return;
    endcase
    for (int k = 0; k < LANES; k++) begin
      seam_outputs[k][index]++;
      if (data[14*k +: 14] != 0) seam_nonzero[k][index]++;
    end
  endfunction

  function automatic string lane_text(logic [DIFF_BITS-1:0] data, int k);
    return $sformatf("e %0d flag %0d", $signed(data[14*k +: 13]), data[14*k+13]);
  endfunction

  // Whether a candidate expects exactly this output at this edge
  function automatic bit candidate_agrees(dde_model model, bit valid, logic [DIFF_BITS-1:0] data);
    bit due;
    due = model.expected.size() > 0 && model.expected[0].due <= pix_edge;
    if (valid != due) return 0;
    if (valid && data !== model.expected[0].data) return 0;
    return 1;
  endfunction

  function automatic void candidate_report(dde_model model, bit valid, logic [DIFF_BITS-1:0] data);
    expect_t item;
    bit due;
    due = model.expected.size() > 0 && model.expected[0].due <= pix_edge;
    if (due) item = model.expected[0];
    if (valid && !due) begin
      if (model.expected.size() == 0)
        fail($sformatf("unexpected output at edge %0d", pix_edge));
      else
        fail($sformatf("output at edge %0d, next expected line %0d column %0d at edge %0d",
                       pix_edge, model.expected[0].line, model.expected[0].column,
                       model.expected[0].due));
    end else if (!valid && due) begin
      fail($sformatf("missing output: line %0d column %0d due at edge %0d, diff_valid %b",
                     item.line, item.column, item.due, diff_valid));
    end else if (valid) begin
      for (int k = 0; k < LANES; k++)
        if (data[14*k +: 14] !== item.data[14*k +: 14])
          fail($sformatf("mismatch line %0d column %0d lane %0d (%s of %0d): expected %s, got %s",
                         item.line, item.column, k, model.name, board.candidates.size(),
                         lane_text(item.data, k), lane_text(data, k)));
    end
  endfunction

  function automatic void candidate_advance(dde_model model);
    while (model.expected.size() > 0 && model.expected[0].due <= pix_edge)
      void'(model.expected.pop_front());
  endfunction

  // Step the models for the edge just taken and check the outputs it loaded
  always @(negedge clk_pix) begin
    bit in_reset_now;
    bit settling;
    bit valid;
    logic [DIFF_BITS-1:0] data;
    dde_model kept[$];
    kept.delete();
    in_reset_now = !rst_history[2];
    settling = rst_history[2] && !rst_history[1];
    valid = (diff_valid === 1'b1);
    data = diff_data;
    foreach (board.candidates[i])
      board.candidates[i].step(pix_edge, pix_edge_ps, in_reset_now, cap_lv, cap_ls, cap_rv, cap_rs,
                         cap_tv, cap_ts, cap_ld, cap_rd, cap_td);
    if (board.candidates.size() > 0 && !in_reset_now && board.candidates[0].primed && cap_lv && cap_tv &&
        !board.candidates[0].ignoring)
      primed_beats++;

    if (checking && !settling) begin
      if (diff_valid === 1'b0 && diff_data !== '0)
        fail($sformatf("diff_data %h while diff_valid is low", diff_data));
      if ($isunknown(diff_valid)) fail("diff_valid is unknown");
      if (in_reset_now && diff_valid !== 1'b0) fail("diff_valid high in pixel reset");
      if (valid) begin
        output_count++;
        if (board.candidates.size() > 0 && board.candidates[0].expected.size() > 0) begin
          int latency;
          int column;
          latency = int'(pix_edge - board.candidates[0].expected[0].capture);
          column = board.candidates[0].expected[0].column;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (column == 0) edge_latency[0] = latency;
          if (column == 1) edge_latency[1] = latency;
          if (column == 254) edge_latency[2] = latency;
          if (column == 255) edge_latency[3] = latency;
          count_seam_columns(column, data);
        end
      end
      foreach (board.candidates[i])
        if (candidate_agrees(board.candidates[i], valid, data)) kept.push_back(board.candidates[i]);
      if (kept.size() == 0 && board.candidates.size() > 0) begin
        // report against the first outcome and go on with it alone
        candidate_report(board.candidates[0], valid, data);
        kept.push_back(board.candidates[0]);
      end
      board.candidates = kept;
    end
    foreach (board.candidates[i]) candidate_advance(board.candidates[i]);
    board.drop_duplicates();
  end

  // Register port

  logic [31:0] shadow_thresh;
  logic [31:0] shadow_gain;
  logic [31:0] shadow_init_l;
  logic [31:0] shadow_init_r;
  logic [31:0] shadow_seam;
  bit reg_resetting;
  int ack_wait_max;

  function automatic void shadow_reset();
    shadow_thresh = 32'h0100_0100;
    shadow_gain = 32'h0;
    shadow_init_l = 32'h0;
    shadow_init_r = 32'h0;
    shadow_seam = 32'hF;
  endfunction

  function automatic settings_t shadow_set();
    return settings_from_regs(shadow_thresh, shadow_gain, shadow_init_l, shadow_init_r,
                              shadow_seam);
  endfunction

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    reg_resetting = 1;
    ack_wait_max = 0;
    shadow_reset();
  end

  // Register driver. Tests post their accesses to one process that drives the port,
  // because inlining the handshake at every call made the compiled bench too large.
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic        start_now;
    logic        is_apply;
    logic        load;
  } reg_request_t;

  reg_request_t reg_requests[$];
  int reg_posted;
  int reg_served;
  event reg_request_event;
  event reg_served_event;
  int apply_acks;
  event apply_ack_event;
  longint last_apply_ack_ps;
  settings_t applied_sets[$];
  logic [31:0] reg_results[int];
  longint reg_ack_times[int];

  initial begin
    reg_posted = 0;
    reg_served = 0;
    apply_acks = 0;
    last_apply_ack_ps = 0;
  end

  // One four-phase access; start_now raises the request without waiting for a clock edge
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output longint ack_ps,
                            input bit start_now = 0, input bit is_apply = 0,
                            input bit load = 0);
    reg_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.start_now = start_now;
    request.is_apply = is_apply;
    request.load = load;
    reg_posted++;
    ticket = reg_posted;
    reg_requests.push_back(request);
    ->reg_request_event;
    while (reg_served < ticket) @(reg_served_event);
    rdata = reg_results[ticket];
    ack_ps = reg_ack_times[ticket];
    reg_results.delete(ticket);
    reg_ack_times.delete(ticket);
  endtask

  initial begin : register_driver
    reg_request_t request;
    int waited;
    longint reset_seen;
    longint ack_ps;
    logic [31:0] rdata;
    forever begin
      while (reg_requests.size() == 0) @(reg_request_event);
      request = reg_requests.pop_front();
      if (!request.start_now) @(negedge clk_reg);
      reset_seen = board.reg_reset_assert_ps;
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.wdata;
      reg_req = 1;
      waited = 0;
      rdata = 'x;
      ack_ps = now_ps();
      do begin
        @(negedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited <= 200);
      if (waited > 200) begin
        fail($sformatf("no reg_ack for address %h", request.addr));
      end else begin
        ack_ps = reg_edge_ps;
        rdata = reg_rdata;

        if (request.write)
          case (request.addr)
            ADDR_THRESH: shadow_thresh = request.wdata & write_mask(request.addr);
            ADDR_GAIN: shadow_gain = request.wdata & write_mask(request.addr);
            ADDR_INIT_L: shadow_init_l = request.wdata;
            ADDR_INIT_R: shadow_init_r = request.wdata;
            ADDR_SEAM_MASK: shadow_seam = request.wdata & write_mask(request.addr);
            default: ;
          endcase

        // hand an apply to the models on the acknowledging edge itself
        if (request.is_apply) begin
          applied_sets.push_back(shadow_set());
          board.fork_apply(shadow_set(), request.load, ack_ps);

          // rst_reg_n is already low at the port, and its synchronizer can still cut this apply
          if (reg_resetting) board.fork_register_reset(ack_ps);
          last_apply_ack_ps = ack_ps;
          apply_acks++;
          ->apply_ack_event;
        end
        if (reset_seen == board.reg_reset_assert_ps && !reg_resetting &&
            board.reg_reset_release_ps + 4 * longint'(REG_PERIOD * 1000.0) < ack_ps) begin
          if (waited > ack_wait_max) ack_wait_max = waited;
          if (waited > 2)
            fail($sformatf("reg_ack took %0d cycles at address %h", waited, request.addr));
        end
      end
      reg_req = 0;
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b0 && waited <= 200);
      if (waited > 200) fail("reg_ack stays high");
      else if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h after reg_ack fell", reg_rdata));
      reg_results[reg_served + 1] = rdata;
      reg_ack_times[reg_served + 1] = ack_ps;
      reg_served++;
      ->reg_served_event;
    end
  end

  function automatic logic [31:0] write_mask(logic [7:0] addr);
    case (addr)
      ADDR_THRESH: return 32'h0FFF_0FFF;
      ADDR_GAIN: return 32'h0FFF_0FFF;
      ADDR_INIT_L: return 32'hFFFF_FFFF;
      ADDR_INIT_R: return 32'hFFFF_FFFF;
      ADDR_SEAM_MASK: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] value,
                                output longint ack_ps);
    logic [31:0] unused;
    reg_access(1, addr, value, unused, ack_ps);
  endtask

  task automatic reg_store(input logic [7:0] addr, input logic [31:0] value);
    longint ack_ps;
    reg_write_word(addr, value, ack_ps);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value,
                          output longint ack_ps);
    reg_access(0, addr, 32'h0, value, ack_ps);
    if ($isunknown(value)) fail($sformatf("read of %h gives unknown bits %h", addr, value));
  endtask

  // Write CTRL with APPLY and hand the set to the models
  task automatic apply_settings(input bit load, output longint ack_ps);
    logic [31:0] unused;
    reg_access(1, ADDR_CTRL, {30'h0, load, 1'b1}, unused, ack_ps, 0, 1, load);
  endtask

  task automatic apply(input bit load = 0);
    longint ack_ps;
    apply_settings(load, ack_ps);
  endtask

  task automatic program_set(input logic [31:0] thresh, input logic [31:0] gain,
                             input logic [31:0] init_l, input logic [31:0] init_r,
                             input logic [31:0] seam);
    reg_store(ADDR_THRESH, thresh);
    reg_store(ADDR_GAIN, gain);
    reg_store(ADDR_INIT_L, init_l);
    reg_store(ADDR_INIT_R, init_r);
    reg_store(ADDR_SEAM_MASK, seam);
  endtask

  function automatic logic [31:0] offsets_word(real x, real y);
    int xi, yi;
    xi = int'(x * 16384.0);
    yi = int'(y * 16384.0);
    return {yi[15:0], xi[15:0]};
  endfunction

  function automatic logic [31:0] gain_word(int mx, int ex, int my, int ey);
    logic [31:0] word;
    word = '0;
    word[7:0] = mx[7:0];
    word[11:8] = ex[3:0];
    word[23:16] = my[7:0];
    word[27:24] = ey[3:0];
    return word;
  endfunction

  function automatic logic [31:0] thresh_word(int bright, int dark);
    logic [31:0] word;
    word = '0;
    word[11:0] = bright[11:0];
    word[27:16] = dark[11:0];
    return word;
  endfunction

  // Drift readback checks

  // Read both drift registers between two reads of the count
  task automatic read_drift(output logic [31:0] left, output logic [31:0] right);
    logic [31:0] count_before, count_after;
    longint first_ps, left_ps, right_ps, last_ps;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(ADDR_DRIFT_COUNT, count_before, first_ps);
      board.check_drift_count(count_before, first_ps);
      reg_read(ADDR_DRIFT_L, left, left_ps);
      reg_read(ADDR_DRIFT_R, right, right_ps);
      reg_read(ADDR_DRIFT_COUNT, count_after, last_ps);
      board.check_drift_count(count_after, last_ps);
      if (!board.drift_allowed(0, left, left_ps))
        fail($sformatf("DRIFT_L %h is no snapshot of the model (%s)", left, board.drift_text(0)));
      if (!board.drift_allowed(1, right, right_ps))
        fail($sformatf("DRIFT_R %h is no snapshot of the model (%s)", right, board.drift_text(1)));
      if (count_before == count_after) begin
        if (!board.drift_pair_allowed(left, right, first_ps, last_ps))
          fail($sformatf("DRIFT_L %h and DRIFT_R %h come from different snapshots", left, right));
        if (count_after[15:0] == 0 && (left != 0 || right != 0))
          fail($sformatf("DRIFT_L %h and DRIFT_R %h before the first counted snapshot", left,
                         right));
        return;
      end
    end
    fail("DRIFT_COUNT changed during each of 4 reads of the pair");
  endtask

  // STATUS checks

  task automatic read_status(output logic [31:0] value);
    longint ack_ps;
    reg_read(ADDR_STATUS, value, ack_ps);
    board.check_status(value, ack_ps);
  endtask

  task automatic check_status_now();
    logic [31:0] value;
    read_status(value);
  endtask

  // Clear the error bits given and tell the models when
  task automatic clear_status(input logic [31:0] bits);
    longint ack_ps;
    logic [6:0] event_bits;
    logic [31:0] unused;
    reg_access(1, ADDR_STATUS, bits, unused, ack_ps);
    event_bits = {bits[15], bits[13:8]};
    foreach (board.candidates[c]) board.candidates[c].clear_events(event_bits, ack_ps);
  endtask

  // Expected read value of a register that has a fixed answer
  task automatic check_register(input logic [7:0] addr);
    logic [31:0] value, expect_value;
    longint ack_ps;
    reg_read(addr, value, ack_ps);
    case (addr)
      ADDR_ID: expect_value = 32'hDDE0_0000 | LANES;
      ADDR_CTRL: expect_value = 0;
      ADDR_STATUS: begin
        board.check_status(value, ack_ps);
        return;
      end
      ADDR_THRESH: expect_value = shadow_thresh;
      ADDR_GAIN: expect_value = shadow_gain;
      ADDR_INIT_L: expect_value = shadow_init_l;
      ADDR_INIT_R: expect_value = shadow_init_r;
      ADDR_SEAM_MASK: expect_value = shadow_seam;
      ADDR_DRIFT_L, ADDR_DRIFT_R: begin
        if (!board.drift_allowed(addr == ADDR_DRIFT_R, value, ack_ps))
          fail($sformatf("register %h reads %h, no snapshot of the model", addr, value));
        return;
      end
      ADDR_DRIFT_COUNT: begin
        board.check_drift_count(value, ack_ps);
        return;
      end
      default: expect_value = 0;
    endcase
    if (value !== expect_value)
      fail($sformatf("register %h reads %h, expected %h", addr, value, expect_value));
  endtask

  // Resets

  localparam real PIXEL_RESET_NS = 160.0;
  localparam int REGISTER_RESET_CYCLES = 4;

  bit random_reset_lengths;

  // Shortest rst_pix_n that the interface allows, 160 ns in whole clk_pix cycles
  function automatic int pixel_reset_minimum();
    return int'($ceil(PIXEL_RESET_NS / pix_period));
  endfunction

  // Reset lengths of a run: the minimum, or with +reset_length=random up to three times it
  function automatic int pixel_reset_length();
    if (!random_reset_lengths) return pixel_reset_minimum();
    return pixel_reset_minimum() + rng_range(0, 2 * pixel_reset_minimum());
  endfunction

  function automatic int register_reset_length();
    if (!random_reset_lengths) return REGISTER_RESET_CYCLES;
    return REGISTER_RESET_CYCLES + rng_range(0, 2 * REGISTER_RESET_CYCLES);
  endfunction

  // Reset monitor
  // Every reset that a run drives must last its specified minimum, so a run with a short
  // reset fails here rather than passing on an untested case.
  realtime pixel_reset_fall;
  realtime register_reset_fall;

  initial begin
    pixel_reset_fall = 0.0;
    register_reset_fall = 0.0;
  end

  always @(negedge rst_pix_n) pixel_reset_fall = $realtime;

  always @(posedge rst_pix_n)
    if ($realtime - pixel_reset_fall < PIXEL_RESET_NS - 0.001)
      fail($sformatf("rst_pix_n held for %0.3f ns, less than %0.0f ns",
                     $realtime - pixel_reset_fall, PIXEL_RESET_NS));

  always @(negedge rst_reg_n) register_reset_fall = $realtime;

  always @(posedge rst_reg_n)
    if ($realtime - register_reset_fall < REGISTER_RESET_CYCLES * REG_PERIOD - 0.001)
      fail($sformatf("rst_reg_n held for %0.3f ns, less than %0d clk_reg cycles",
                     $realtime - register_reset_fall, REGISTER_RESET_CYCLES));

  task automatic pixel_reset(input int cycles);
    @(negedge clk_pix);
    rst_pix_n = 0;
    repeat (cycles) @(negedge clk_pix);
    rst_pix_n = 1;
  endtask

  task automatic register_reset_assert();
    board.reg_reset_assert_ps = now_ps();
    reg_resetting = 1;
    rst_reg_n = 0;
    board.fork_register_reset(now_ps());
  endtask

  task automatic register_reset_release();
    rst_reg_n = 1;
    reg_resetting = 0;
    board.reg_reset_release_ps = now_ps();
    shadow_reset();
    board.drift_count_known = 0;
    foreach (board.candidates[c]) board.candidates[c].clear_events(7'h7F, now_ps());
  endtask

  task automatic register_reset(input int cycles);
    @(negedge clk_reg);
    register_reset_assert();
    repeat (cycles) @(negedge clk_reg);
    register_reset_release();
  endtask

  // Pixel streams

  localparam int SCENE_WAVES = 0;
  localparam int SCENE_FLAT = 1;
  localparam int SCENE_SEAMS = 2;

  int scene_kind;
  real wave_amp[4];
  real wave_kx[4];
  real wave_ky[4];
  real wave_phase[4];
  real scene_base;
  real shift_x[2];
  real shift_y[2];
  real drift_x[2];
  real drift_y[2];
  int flat_level;
  int seam_low;
  int seam_high;
  int defect_rate;
  int defect_size;

  int ref_line;
  int drv_position;
  int snapshot_lines;
  longint last_beat_ps;
  longint slot_ps;
  int line_left[LANES][256];
  int line_right[LANES][256];
  int line_test[LANES][256];

  typedef struct {
    int beats;
    int blank;
    int gap_at;
    int gap_length;
    bit test_on;
    int right_drop_at;
    int right_sol_at;
    int test_sol_at;
    int test_blank_at;
    int test_blank_length;
    int test_shift;
    bit refs_on;
  } line_t;

  function automatic line_t normal_line(bit test_on = 1);
    line_t cfg;
    cfg.beats = 256;
    cfg.blank = 32;
    cfg.gap_at = -1;
    cfg.gap_length = 0;
    cfg.test_on = test_on;
    cfg.right_drop_at = -1;
    cfg.right_sol_at = -1;
    cfg.test_sol_at = -1;
    cfg.test_blank_at = -1;
    cfg.test_blank_length = 0;
    cfg.test_shift = 0;
    cfg.refs_on = 1;
    return cfg;
  endfunction

  function automatic void scene_waves(real amplitude);
    scene_kind = SCENE_WAVES;
    scene_base = 2048.0;
    for (int i = 0; i < 4; i++) begin
      real period_x, period_y;
      period_x = rng_real(14.0, 48.0);
      period_y = rng_real(10.0, 40.0);
      wave_amp[i] = amplitude * rng_real(0.4, 1.0);
      wave_kx[i] = 6.2831853 / period_x * ((i % 2) ? -1.0 : 1.0);
      wave_ky[i] = 6.2831853 / period_y * ((i < 2) ? 1.0 : -1.0);
      wave_phase[i] = rng_real(0.0, 6.2831853);
    end
    wave_ky[3] = 0.0;
    wave_kx[2] = 0.0;
  endfunction

  function automatic void scene_shift(int r, real x, real y, real per_line_x, real per_line_y);
    shift_x[r] = x;
    shift_y[r] = y;
    drift_x[r] = per_line_x;
    drift_y[r] = per_line_y;
  endfunction

  function automatic real wave_value(real x, real y);
    real value;
    value = scene_base;
    for (int i = 0; i < 4; i++)
      value += wave_amp[i] * $sin(wave_kx[i] * x + wave_ky[i] * y + wave_phase[i]);
    return value;
  endfunction

  // Seam step sampled over the pixel area, so a shifted pixel can straddle two lanes
  function automatic real seam_value(real x);
    real left_edge, boundary, part;
    int lane_left;
    left_edge = x - 0.5;
    lane_left = int'($floor((left_edge + 0.5) / 256.0));
    boundary = 256.0 * (lane_left + 1) - 0.5;
    part = boundary - left_edge;
    if (part > 1.0) part = 1.0;
    return part * seam_level(lane_left) + (1.0 - part) * seam_level(lane_left + 1);
  endfunction

  function automatic real seam_level(int lane);
    return (lane % 2 == 0) ? real'(seam_low) : real'(seam_high);
  endfunction

  function automatic int pixel_value(real value);
    int pixel;
    pixel = int'(value);
    if (pixel < 0) pixel = 0;
    if (pixel > 4095) pixel = 4095;
    return pixel;
  endfunction

  function automatic int scene_pixel(int kind, real x, real y);
    case (kind)
      SCENE_FLAT: return flat_level;
      SCENE_SEAMS: return pixel_value(seam_value(x));
      default: return pixel_value(wave_value(x, y));
    endcase
  endfunction

  // Fill the line arrays for reference line n and test line n - 1
  function automatic void build_line(int n);
    for (int k = 0; k < LANES; k++)
      for (int t = 0; t < 256; t++) begin
        real x;
        x = real'(256 * k + t);
        for (int r = 0; r < 2; r++) begin
          real sx, sy;
          int value;
          sx = shift_x[r] + drift_x[r] * n;
          sy = shift_y[r] + drift_y[r] * n;
          value = scene_pixel(scene_kind, x - sx, real'(n) - sy);
          if (r == 0) line_left[k][t] = value;
          else line_right[k][t] = value;
        end
        line_test[k][t] = scene_pixel(scene_kind, x, real'(n - 1));
        if (defect_rate > 0 && rng_range(1, defect_rate) == 1)
          line_test[k][t] = pixel_value(real'(line_test[k][t] +
                                              (rng32() % 2 ? defect_size : -defect_size) +
                                              rng_range(-defect_size / 2, defect_size / 2)));
      end
  endfunction

  function automatic logic [PIXEL_BITS-1:0] random_word();
    logic [PIXEL_BITS-1:0] word;
    for (int k = 0; k < LANES; k++) word[12*k +: 12] = rng32() % 4096;
    return word;
  endfunction

  function automatic void drive_idle();
    ref_l_valid = 0;
    ref_l_sol = 0;
    ref_r_valid = 0;
    ref_r_sol = 0;
    test_valid = 0;
    test_sol = 0;
    ref_l_data = random_word();
    ref_r_data = random_word();
    test_data = random_word();
  endfunction

  // Drive test beat `index` of the line in the current cycle, if the line has it
  function automatic void drive_shifted_test(int index, int beats);
    if (index < 0 || index >= beats || index > 255) return;
    test_valid = 1;
    test_sol = (index == 0);
    for (int k = 0; k < LANES; k++) test_data[12*k +: 12] = line_test[k][index];
  endfunction

  task automatic idle_cycles(input int cycles);
    line_t cfg;
    cfg = normal_line(0);
    cfg.beats = 0;
    cfg.blank = cycles;
    send_line(cfg);
  endtask

  // Stream driver, one process for the same reason
  line_t line_requests[$];
  int lines_posted;
  int lines_sent;
  event line_request_event;
  event line_sent_event;

  initial begin
    lines_posted = 0;
    lines_sent = 0;
  end

  task automatic send_line(input line_t cfg);
    int ticket;
    lines_posted++;
    ticket = lines_posted;
    line_requests.push_back(cfg);
    ->line_request_event;
    while (lines_sent < ticket) @(line_sent_event);
  endtask

  initial begin : stream_driver
    line_t cfg;
    int beat;
    int gap_left;
    forever begin
      while (line_requests.size() == 0) @(line_request_event);
      cfg = line_requests.pop_front();
      if (cfg.beats > 0) build_line(ref_line);
      beat = 0;
      gap_left = cfg.gap_length;
      if (cfg.beats > 0) drv_position = 0;

      // lead the references by the first beats of an early test stream
      for (int lead = cfg.test_shift; lead < 0; lead++) begin
        @(negedge clk_pix);
        drive_idle();
        drv_position++;
        drive_shifted_test(lead - cfg.test_shift, cfg.beats);
      end

      while (beat < cfg.beats) begin
        @(negedge clk_pix);
        drive_idle();
        drv_position++;
        if (beat == cfg.gap_at && gap_left > 0) begin
          gap_left--;
          continue;
        end
        if (cfg.refs_on) begin
          ref_l_valid = 1;
          ref_l_sol = (beat == 0);
          ref_r_valid = (beat != cfg.right_drop_at);
          ref_r_sol = (beat == 0) || (beat == cfg.right_sol_at);
        end
        if (beat < 256) begin
          for (int k = 0; k < LANES; k++) begin
            ref_l_data[12*k +: 12] = line_left[k][beat];
            ref_r_data[12*k +: 12] = line_right[k][beat];
            test_data[12*k +: 12] = line_test[k][beat];
          end
        end
        if (cfg.test_on && cfg.test_shift == 0) begin
          test_valid = 1;
          test_sol = (beat == 0) || (beat == cfg.test_sol_at);
        end
        if (cfg.test_on && cfg.test_shift != 0)
          drive_shifted_test(beat - cfg.test_shift, cfg.beats);
        if (beat == 255) begin
          last_beat_ps = now_ps() + longint'(pix_period * 500.0);
          slot_ps = last_beat_ps + longint'(pix_period * 1000.0 * SLOT_DELAY);
          if (cfg.refs_on) snapshot_lines++;
        end
        beat++;
      end
      for (int i = 0; i < cfg.blank; i++) begin
        @(negedge clk_pix);
        drive_idle();
        drv_position++;
        if (cfg.test_on && cfg.test_shift > 0)
          drive_shifted_test(cfg.beats + i - cfg.test_shift, cfg.beats);
        if (cfg.test_blank_at >= 0 && i >= cfg.test_blank_at &&
            i < cfg.test_blank_at + cfg.test_blank_length) begin
          test_valid = 1;
          test_sol = (i == cfg.test_blank_at);
        end
      end
      if (cfg.beats > 0) begin
        ref_line++;
        drv_position = 0;
      end
      lines_sent++;
      ->line_sent_event;
    end
  end

  task automatic send_lines(input int count, input bit test_on = 1);
    repeat (count) send_line(normal_line(test_on));
  endtask

  // Wait until the stream reaches the given cycle of the given line
  task automatic wait_position(input int line_index, input int position);
    while (ref_line < line_index || (ref_line == line_index && drv_position < position))
      @(negedge clk_pix);
  endtask

  task automatic wait_ps(input longint target_ps);
    while (now_ps() < target_ps) @(negedge clk_reg);
  endtask

  task automatic wait_pixel_ps(input longint target_ps);
    while (now_ps() < target_ps) @(negedge clk_pix);
  endtask

  // Start and end of a run

  task automatic start_models();
    dde_model first;
    board.candidates.delete();
    first = new(LANES, "model");
    first.verbose = $test$plusargs("verbose");
    board.candidates.push_back(first);
  endtask

  // Stimulus, scene and model state that every run starts from
  task automatic bench_defaults();
    rst_pix_n = 0;
    rst_reg_n = 0;
    reg_resetting = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    drive_idle();
    ref_line = 0;
    drv_position = 0;
    snapshot_lines = 0;
    last_beat_ps = 0;
    slot_ps = 0;
    defect_rate = 0;
    defect_size = 300;
    flat_level = 2000;
    seam_low = 500;
    seam_high = 3700;
    scene_waves(500.0);
    for (int r = 0; r < 2; r++) scene_shift(r, 0.0, 0.0, 0.0, 0.0);
    start_models();
  endtask

  // Hold both resets, release the pixel side first so that STATUS starts at zero
  task automatic start_bench();
    bench_defaults();
    repeat (8) @(negedge clk_reg);
    @(negedge clk_pix);
    rst_pix_n = 1;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1;
    board.reg_reset_release_ps = now_ps();
    board.reg_reset_assert_ps = 0;
    reg_resetting = 0;
    board.candidates[0].clear_events(7'h7F, now_ps());
    checking = 1;
    idle_cycles(8);
  endtask

  task automatic drain();
    idle_cycles(64);
    foreach (board.candidates[c])
      if (board.candidates[c].expected.size() != 0)
        fail($sformatf("%0d outputs still expected at the end", board.candidates[c].expected.size()));
  endtask

  task automatic finish_run();
    $display("run %s: %0d outputs checked, %0d failures, %0d outcomes left", test_name,
             output_count, board.failures, board.candidates.size());
    if (board.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", board.failures);
    end
    $finish;
  endtask

  // Checks that a test needs before it can count

  task automatic require(input bit condition, input string text);
    if (!condition) fail({"check could not run: ", text});
  endtask

  `include "dde_tb_tests.svh"

  initial begin
    board.failures = 0;
    rng_state = 64'h9E37_79B9_7F4A_7C15;
    rst_pix_n = 0;
    rst_reg_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    reg_req = 0;
    drive_idle();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_reset_lengths = $test$plusargs("reset_length=random");
    rng_state = rng_state ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(rng32());
    watchdog_ns = 1_000_000;
    if (self_test() != 0) fail("reference model self-test");
    run_test(test_name);

    // Sign-off's bench takes at most twelve runs, so +then= adds a short test to one of them
    if ($value$plusargs("then=%s", next_test)) begin
      run_test(next_test, 0);
      test_name = {test_name, " then ", next_test};
    end
    finish_run();
  end

  // Watchdog on simulated time
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > real'(watchdog_ns)) begin
        $display("BENCH FAIL watchdog after %0d ns in %s", watchdog_ns, test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
