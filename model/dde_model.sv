// Difference engine reference model

`timescale 1ns/1ps

package dde_model_pkg;

  localparam int MAX_LANES = 8;
  localparam int COLUMNS = 256;
  localparam int OFFSET_LIMIT = 16384;
  localparam int LATENCY = 14;
  localparam int SLOT_DELAY = 20;
  localparam int MIN_BLANK = 32;

  // STATUS bits 8 to 13, then PIX_RESET
  localparam int ERR_REF_MISALIGN = 0;
  localparam int ERR_TEST_MISALIGN = 1;
  localparam int ERR_EARLY_SOL = 2;
  localparam int ERR_LONG_LINE = 3;
  localparam int ERR_GAP = 4;
  localparam int ERR_SHORT_BLANK = 5;
  localparam int ERR_PIX_RESET = 6;
  localparam int EVENTS = 7;

  localparam longint NEVER = -64'sd1;

  typedef struct packed {
    logic [11:0] bright;
    logic [11:0] dark;
    logic [7:0]  mx;
    logic [3:0]  ex;
    logic [7:0]  my;
    logic [3:0]  ey;
    logic [15:0] init_lx;
    logic [15:0] init_ly;
    logic [15:0] init_rx;
    logic [15:0] init_ry;
    logic [3:0]  seam_mask;
  } settings_t;

  typedef struct packed {
    settings_t   set;
    logic        load;
    longint      deadline;
  } stage_event_t;

  typedef struct packed {
    longint      due;
    longint      capture;
    int          line;
    int          column;
    logic [14*MAX_LANES-1:0] data;
  } expect_t;

  typedef struct packed {
    longint      time_ps;
    logic        primed;
    int          lx;
    int          ly;
    int          rx;
    int          ry;
  } snapshot_t;

  // Register defaults and register fields

  function automatic settings_t default_settings();
    settings_t s;
    s = '0;
    s.bright = 12'h100;
    s.dark = 12'h100;
    s.seam_mask = 4'hF;
    return s;
  endfunction

  function automatic settings_t settings_from_regs(logic [31:0] thresh, logic [31:0] gain,
                                                   logic [31:0] init_l, logic [31:0] init_r,
                                                   logic [31:0] seam_mask);
    settings_t s;
    s.bright = thresh[11:0];
    s.dark = thresh[27:16];
    s.mx = gain[7:0];
    s.ex = gain[11:8];
    s.my = gain[23:16];
    s.ey = gain[27:24];
    s.init_lx = init_l[15:0];
    s.init_ly = init_l[31:16];
    s.init_rx = init_r[15:0];
    s.init_ry = init_r[31:16];
    s.seam_mask = seam_mask[3:0];
    return s;
  endfunction

  // Arithmetic helpers

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int clamp_offset(longint value);
    if (value < -OFFSET_LIMIT) return -OFFSET_LIMIT;
    if (value > OFFSET_LIMIT) return OFFSET_LIMIT;
    return int'(value);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int round_weight(int n);
    if (n < 0) return -((-n + 256) / 512);
    return (n + 256) / 512;
  endfunction

  // Catmull-Rom weight of tap k (-1 to 2) at phase p/32, in 1/128
  function automatic int cubic_weight(int p, int k);
    int wm, w1, w2;
    wm = round_weight(-p * p * p + 64 * p * p - 1024 * p);
    w1 = round_weight(-3 * p * p * p + 128 * p * p + 1024 * p);
    w2 = round_weight(p * p * p - 32 * p * p);
    case (k)
      -1: return wm;
      1: return w1;
      2: return w2;
      default: return 128 - wm - w1 - w2;
    endcase
  endfunction

  // Arbitrated difference of one lane
  function automatic int arbitrate(int dl, int dr);
    if (dl > 0 && dr > 0) return (dl < dr) ? dl : dr;
    if (dl < 0 && dr < 0) return (dl > dr) ? dl : dr;
    return 0;
  endfunction

  class dde_model;

    int lanes;
    string name;
    bit verbose;

    // settings
    settings_t active;
    settings_t staged;
    bit staged_valid;
    bit staged_load;
    stage_event_t events[$];
    longint pending_clear_ps;
    longint load_clear_ps;

    // tracker, index [reference][axis], axis 0 is x
    int offset[2][2];
    longint sum[2][2];

    // line buffers [reference][row][lane][column], row 0 is row -1, 2 the live row
    int rows[2][3][MAX_LANES][COLUMNS];
    int test_pixel[MAX_LANES][COLUMNS];
    bit test_present[COLUMNS];
    longint test_edge[COLUMNS];

    // line state
    bit in_reset;
    bit started;
    bit in_line;
    bit ignoring;
    bit line_broken;
    bit complete;
    bit primed;
    int column;
    int stored;
    int line;
    longint last_beat_edge;
    bit slot_pending;
    bit slot_skip;
    bit slot_primed;
    longint slot_edge;
    int slots;

    // results
    // Only a slot's snapshot loads the drift registers and PRIMED. An error's snapshot carries
    // its events alone and a pixel reset leaves the drift registers as they were, so neither
    // enters the history. The start of each pixel reset is kept, since it can cut a transfer.
    expect_t expected[$];
    snapshot_t history[$];
    longint pixel_resets[$];
    longint event_first[EVENTS];
    longint event_last[EVENTS];
    longint maybe_last[EVENTS];
    longint clear_ps[EVENTS];
    longint reset_assert_ps;
    longint reset_release_ps;
    int outputs_made;
    int nonzero_edge[4];

    function new(int lanes = MAX_LANES, string name = "model");
      this.lanes = lanes;
      this.name = name;
      foreach (event_first[i]) begin
        event_first[i] = NEVER;
        event_last[i] = NEVER;
        maybe_last[i] = NEVER;
        clear_ps[i] = 0;
      end
      foreach (nonzero_edge[i]) nonzero_edge[i] = 0;
      reset_assert_ps = NEVER;
      reset_release_ps = NEVER;
      slots = 0;
      line = 0;
      outputs_made = 0;
      pending_clear_ps = 0;
      load_clear_ps = 0;
      events.delete();
      history.delete();
      pixel_resets.delete();
      expected.delete();
      for (int r = 0; r < 2; r++)
        for (int row = 0; row < 3; row++)
          for (int k = 0; k < MAX_LANES; k++)
            for (int c = 0; c < COLUMNS; c++)
              rows[r][row][k][c] = 0;
      clear_pixel_domain(0);
      in_reset = 0;
    endfunction

    function dde_model copy(string name);
      dde_model other;
      other = new(lanes, name);
      other.active = active;
      other.staged = staged;
      other.staged_valid = staged_valid;
      other.staged_load = staged_load;
      other.events = events;
      other.pending_clear_ps = pending_clear_ps;
      other.load_clear_ps = load_clear_ps;
      other.offset = offset;
      other.sum = sum;
      other.rows = rows;
      other.test_pixel = test_pixel;
      other.test_present = test_present;
      other.test_edge = test_edge;
      other.in_reset = in_reset;
      other.started = started;
      other.in_line = in_line;
      other.ignoring = ignoring;
      other.line_broken = line_broken;
      other.complete = complete;
      other.primed = primed;
      other.column = column;
      other.stored = stored;
      other.line = line;
      other.last_beat_edge = last_beat_edge;
      other.slot_pending = slot_pending;
      other.slot_skip = slot_skip;
      other.slot_primed = slot_primed;
      other.slot_edge = slot_edge;
      other.slots = slots;
      other.expected = expected;
      other.history = history;
      other.pixel_resets = pixel_resets;
      other.event_first = event_first;
      other.event_last = event_last;
      other.maybe_last = maybe_last;
      other.clear_ps = clear_ps;
      other.reset_assert_ps = reset_assert_ps;
      other.reset_release_ps = reset_release_ps;
      other.outputs_made = outputs_made;
      other.nonzero_edge = nonzero_edge;
      other.verbose = verbose;
      return other;
    endfunction

    // Same future behaviour, so one of the two can be dropped
    function bit same_state(dde_model other);
      if (active != other.active || staged_valid != other.staged_valid) return 0;
      if (staged_valid && (staged != other.staged || staged_load != other.staged_load)) return 0;
      if (offset != other.offset || sum != other.sum) return 0;
      if (events.size() != other.events.size()) return 0;
      foreach (events[i]) if (events[i] != other.events[i]) return 0;
      if (expected.size() != other.expected.size()) return 0;
      foreach (expected[i]) if (expected[i].data != other.expected[i].data) return 0;
      if (history.size() != other.history.size()) return 0;
      for (int i = history.size() - 1; i >= 0 && i >= history.size() - 4; i--)
        if (history[i] != other.history[i]) return 0;
      return 1;
    endfunction

    // Pixel-domain reset state
    function void clear_pixel_domain(longint now_ps);
      active = default_settings();
      staged = '0;
      staged_valid = 0;
      staged_load = 0;
      offset = '{'{0, 0}, '{0, 0}};
      sum = '{'{0, 0}, '{0, 0}};
      started = 0;
      in_line = 0;
      ignoring = 0;
      line_broken = 0;
      complete = 0;
      primed = 0;
      column = 0;
      stored = 0;
      last_beat_edge = 0;
      slot_pending = 0;
      slot_skip = 0;
      slot_primed = 0;
      slot_edge = 0;
      foreach (test_present[c]) test_present[c] = 0;
      expected.delete();
    endfunction

    // Error and status events

    function void note_event(int index, longint now_ps, bit certain = 1);
      if (!certain) begin
        maybe_last[index] = now_ps;
        return;
      end
      if (event_first[index] == NEVER) event_first[index] = now_ps;
      event_last[index] = now_ps;
    endfunction

    function void clear_events(logic [6:0] bits, longint now_ps);
      for (int i = 0; i < EVENTS; i++) begin
        if (!bits[i]) continue;
        clear_ps[i] = now_ps;
        event_first[i] = NEVER;
        if (i == ERR_PIX_RESET && in_reset) event_first[i] = now_ps;
      end
    endfunction

    // Status bit expectation: 1 must be set, 0 must be clear, -1 either
    function int event_expect(int index, longint now_ps, longint lag_ps);
      longint last;
      if (event_first[index] != NEVER && event_first[index] > clear_ps[index] &&
          event_first[index] + lag_ps <= now_ps)
        return 1;
      last = event_last[index];
      if (maybe_last[index] > last) last = maybe_last[index];
      if (index == ERR_PIX_RESET && in_reset) last = now_ps;
      if (last == NEVER || last <= clear_ps[index] - lag_ps) return 0;
      return -1;
    endfunction

    // Settings crossing

    function bit apply_pending();
      return events.size() > 0 || staged_valid;
    endfunction

    function bit load_pending();
      if (staged_valid && staged_load) return 1;
      foreach (events[i]) if (events[i].load) return 1;
      return 0;
    endfunction

    function void add_event(settings_t set, bit load, longint deadline_ps, longint now_ps);
      stage_event_t item;
      item.set = set;
      item.load = load;
      item.deadline = deadline_ps;
      events.push_back(item);
      service_events(now_ps);
    endfunction

    // Keep the first count events of the register domain, drop the rest
    function void keep_events(int count, longint now_ps);
      bit had_load;
      had_load = load_pending();
      while (events.size() > count) void'(events.pop_back());
      if (!apply_pending()) pending_clear_ps = now_ps;
      if (had_load && !load_pending()) load_clear_ps = now_ps;
    endfunction

    function void stage(settings_t set, bit load);
      staged = set;
      staged_valid = 1;
      staged_load = staged_load | load;
    endfunction

    function void service_events(longint now_ps);
      int last;
      if (in_reset) return;
      last = -1;
      foreach (events[i]) if (events[i].deadline <= now_ps) last = i;
      for (int i = 0; i <= last; i++) begin
        stage_event_t item;
        item = events.pop_front();
        stage(item.set, item.load);
      end
    endfunction

    // Interpolation of one reference for lane k at column t
    function void interpolate(int r, int k, int t, output int value, output int grad_x,
                              output int grad_y);
      int oy5, ox5, j, py, ix, px, acc;
      int vt[-3:3];
      int a, b;
      oy5 = offset[r][1] >>> 9;
      ox5 = offset[r][0] >>> 9;
      j = (oy5 < 0) ? -1 : 0;
      py = oy5 - 32 * j;
      for (int c = -3; c <= 3; c++) begin
        int cc;
        cc = clamp(t + c, 0, COLUMNS - 1);
        a = rows[r][j + 1][k][cc];
        b = rows[r][j + 2][k][cc];
        vt[c] = 32 * a + py * (b - a);
      end
      ix = ox5 >>> 5;
      px = ox5 & 31;
      acc = 0;
      for (int tap = -1; tap <= 2; tap++) acc += cubic_weight(px, tap) * vt[ix + tap];
      value = clamp((acc + 2048) >>> 12, 0, 4095);
      grad_x = (vt[1] - vt[-1]) >>> 6;
      grad_y = rows[r][j + 2][k][t] - rows[r][j + 1][k][t];
    endfunction

    function void make_output(int t);
      expect_t item;
      logic [14*MAX_LANES-1:0] data;
      bit masked;
      if (!primed || !test_present[t]) return;
      masked = (t == 0 && active.seam_mask[0]) || (t == 1 && active.seam_mask[1]) ||
               (t == 254 && active.seam_mask[2]) || (t == 255 && active.seam_mask[3]);
      data = '0;
      for (int k = 0; k < lanes; k++) begin
        int value[2], grad_x[2], grad_y[2], d[2];
        int e;
        bit flag;
        for (int r = 0; r < 2; r++) begin
          interpolate(r, k, t, value[r], grad_x[r], grad_y[r]);
          d[r] = test_pixel[k][t] - value[r];
          if (t >= 2 && t <= 253) begin
            sum[r][0] += longint'(d[r] * grad_x[r]);
            sum[r][1] += longint'(d[r] * grad_y[r]);
          end
        end
        e = arbitrate(d[0], d[1]);
        flag = (e > int'(active.bright)) || (-e > int'(active.dark));
        if (e != 0) begin
          if (t == 1) nonzero_edge[0]++;
          if (t == 253) nonzero_edge[1]++;
          if (t == 254) nonzero_edge[2]++;
          if (t == 255) nonzero_edge[3]++;
        end
        if (masked) begin
          e = 0;
          flag = 0;
        end
        data[14*k +: 13] = e[12:0];
        data[14*k + 13] = flag;
      end
      item.due = test_edge[t] + LATENCY;
      item.capture = test_edge[t];
      item.line = line;
      item.column = t;
      item.data = data;
      expected.push_back(item);
      outputs_made++;
    endfunction

    function void take_beat(int c, longint edge_index, logic [12*MAX_LANES-1:0] left,
                            logic [12*MAX_LANES-1:0] right, bit test_valid,
                            logic [12*MAX_LANES-1:0] test);
      for (int k = 0; k < MAX_LANES; k++) begin
        rows[0][2][k][c] = (k < lanes) ? int'(left[12*k +: 12]) : 0;
        rows[1][2][k][c] = (k < lanes) ? int'(right[12*k +: 12]) : 0;
        test_pixel[k][c] = int'(test[12*k +: 12]);
      end
      test_present[c] = test_valid;
      test_edge[c] = edge_index;
      column = c + 1;
      if (c >= 2) make_output(c - 2);
      if (c == COLUMNS - 1) begin
        make_output(COLUMNS - 2);
        make_output(COLUMNS - 1);
        complete = 1;
        last_beat_edge = edge_index;
        if (!line_broken && stored < 2) stored++;
        slot_pending = 1;
        slot_edge = edge_index + SLOT_DELAY;
        slot_skip = line_broken;
        slot_primed = primed;
      end
    endfunction

    function void break_line();
      line_broken = 1;
      stored = 0;
    endfunction

    function void do_slot(longint now_ps);
      snapshot_t shot;
      if (staged_valid && staged_load) begin
        offset[0][0] = clamp_offset(signed16(staged.init_lx));
        offset[0][1] = clamp_offset(signed16(staged.init_ly));
        offset[1][0] = clamp_offset(signed16(staged.init_rx));
        offset[1][1] = clamp_offset(signed16(staged.init_ry));
      end else if (!slot_skip) begin
        for (int r = 0; r < 2; r++) begin
          longint delta_x, delta_y;
          delta_x = (sum[r][0] * longint'(active.mx)) >>> (int'(active.ex) + 12);
          delta_y = (sum[r][1] * longint'(active.my)) >>> (int'(active.ey) + 12);
          offset[r][0] = clamp_offset(longint'(offset[r][0]) + delta_x);
          offset[r][1] = clamp_offset(longint'(offset[r][1]) + delta_y);
        end
      end
      if (staged_valid) begin
        active = staged;
        if (staged_load) load_clear_ps = now_ps;
        staged_valid = 0;
        staged_load = 0;
        if (events.size() == 0) pending_clear_ps = now_ps;
      end
      sum = '{'{0, 0}, '{0, 0}};
      slot_pending = 0;
      slots++;
      shot.time_ps = now_ps;
      shot.primed = slot_primed;
      shot.lx = offset[0][0];
      shot.ly = offset[0][1];
      shot.rx = offset[1][0];
      shot.ry = offset[1][1];
      push_history(shot);
      if (verbose)
        $display("  %s slot after line %0d: %s, offsets %0d %0d %0d %0d, thresholds %0d %0d",
                 name, line, slot_skip ? "skipped" : "updated", offset[0][0], offset[0][1],
                 offset[1][0], offset[1][1], active.bright, active.dark);
    endfunction

    function void push_history(snapshot_t shot);
      history.push_back(shot);
      if (history.size() > 64) void'(history.pop_front());
    endfunction

    // One rising edge of clk_pix; in_reset_now is the synchronized reset before the edge
    function void step(longint edge_index, longint now_ps, bit in_reset_now, bit left_valid,
                       bit left_sol, bit right_valid, bit right_sol, bit test_valid,
                       bit test_sol, logic [12*MAX_LANES-1:0] left,
                       logic [12*MAX_LANES-1:0] right, logic [12*MAX_LANES-1:0] test);
      bit misaligned;
      bit short_blank;
      if (in_reset_now) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_assert_ps = now_ps;
          note_event(ERR_PIX_RESET, now_ps);
          if (staged_valid && staged_load && !load_pending()) load_clear_ps = now_ps;
          clear_pixel_domain(now_ps);
          if (events.size() == 0) pending_clear_ps = now_ps;
          pixel_resets.push_back(now_ps);
          if (pixel_resets.size() > 64) void'(pixel_resets.pop_front());
        end
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        reset_release_ps = now_ps;
        note_event(ERR_PIX_RESET, now_ps);
      end

      // stream checks
      misaligned = (right_valid != left_valid) || (right_sol != left_sol);
      if (misaligned) note_event(ERR_REF_MISALIGN, now_ps, started);
      if (test_valid && !left_valid) note_event(ERR_TEST_MISALIGN, now_ps, started);
      if (test_valid && left_valid && test_sol != left_sol)
        note_event(ERR_TEST_MISALIGN, now_ps, started && !ignoring);

      // left reference line timing
      if (left_valid && left_sol) begin
        short_blank = 0;
        if (started) begin
          for (int r = 0; r < 2; r++) begin
            rows[r][0] = rows[r][1];
            rows[r][1] = rows[r][2];
          end
          if (in_line && !complete && !ignoring) begin
            note_event(ERR_EARLY_SOL, now_ps);
            break_line();
          end else if (in_line && !complete && ignoring) begin
            note_event(ERR_EARLY_SOL, now_ps, 0);
          end
          if (complete) begin
            if (edge_index - last_beat_edge - 1 < MIN_BLANK) begin
              note_event(ERR_SHORT_BLANK, now_ps);
              short_blank = 1;
            end
            if (slot_pending && edge_index <= slot_edge) slot_skip = 1;
          end
        end
        started = 1;
        line++;
        in_line = 1;
        ignoring = 0;
        complete = 0;
        column = 0;
        if (short_blank) stored = 0;
        primed = (stored == 2);
        line_broken = short_blank;
        if (!slot_pending) sum = '{'{0, 0}, '{0, 0}};
        foreach (test_present[c]) test_present[c] = 0;
        if (misaligned) begin
          ignoring = 1;
          break_line();
        end else begin
          take_beat(0, edge_index, left, right, test_valid, test);
        end
      end else if (left_valid) begin
        if (started && in_line && !ignoring) begin
          if (complete) begin
            note_event(ERR_LONG_LINE, now_ps);
            stored = 0;
            line_broken = 1;
            if (slot_pending) slot_skip = 1;
          end else if (misaligned) begin
            ignoring = 1;
            break_line();
          end else begin
            take_beat(column, edge_index, left, right, test_valid, test);
          end
        end
      end else begin
        if (started && in_line && !complete && !ignoring) begin
          note_event(ERR_GAP, now_ps);
          ignoring = 1;
          break_line();
        end
      end

      // update slot, then any set that is late to arrive
      if (slot_pending && edge_index == slot_edge) do_slot(now_ps);
      service_events(now_ps);
    endfunction

  endclass

  // Specification table of cubic weights by phase, W[-1] W[0] W[1] W[2]
  function automatic int table_weight(int p, int k);
    int table_values[32][4] = '{
      '{0, 128, 0, 0}, '{-2, 128, 2, 0}, '{-4, 127, 5, 0}, '{-5, 126, 8, -1},
      '{-6, 123, 12, -1}, '{-7, 120, 16, -1}, '{-8, 118, 20, -2}, '{-9, 115, 24, -2},
      '{-9, 111, 29, -3}, '{-9, 107, 34, -4}, '{-9, 102, 39, -4}, '{-9, 98, 44, -5},
      '{-9, 93, 50, -6}, '{-9, 88, 55, -6}, '{-9, 83, 61, -7}, '{-8, 77, 66, -7},
      '{-8, 72, 72, -8}, '{-7, 66, 77, -8}, '{-7, 61, 83, -9}, '{-6, 55, 88, -9},
      '{-6, 50, 93, -9}, '{-5, 44, 98, -9}, '{-4, 38, 103, -9}, '{-4, 34, 107, -9},
      '{-3, 29, 111, -9}, '{-2, 24, 115, -9}, '{-2, 20, 118, -8}, '{-1, 15, 121, -7},
      '{-1, 12, 123, -6}, '{-1, 9, 125, -5}, '{0, 5, 127, -4}, '{0, 2, 128, -2}
    };
    return table_values[p][k + 1];
  endfunction

  // Model self-test, returns the number of failures
  function automatic int self_test();
    dde_model model;
    int failures;
    int value, grad_x, grad_y;
    failures = 0;

    // check cubic weights against the table
    for (int p = 0; p < 32; p++)
      for (int k = -1; k <= 2; k++)
        if (cubic_weight(p, k) != table_weight(p, k)) begin
          $display("model self-test: weight phase %0d tap %0d is %0d, table %0d", p, k,
                   cubic_weight(p, k), table_weight(p, k));
          failures++;
        end

    // check a flat field at every phase and row pair
    model = new(MAX_LANES, "self-test");
    for (int r = 0; r < 2; r++)
      for (int row = 0; row < 3; row++)
        for (int k = 0; k < MAX_LANES; k++)
          for (int c = 0; c < COLUMNS; c++) model.rows[r][row][k][c] = 2000 + 100 * k;
    for (int o = -OFFSET_LIMIT; o <= OFFSET_LIMIT; o += 512) begin
      model.offset[0][0] = o;
      model.offset[0][1] = -o;
      for (int k = 0; k < MAX_LANES; k++)
        for (int c = 0; c < COLUMNS; c++) begin
          model.interpolate(0, k, c, value, grad_x, grad_y);
          if (value != 2000 + 100 * k || grad_x != 0 || grad_y != 0) begin
            if (failures < 10)
              $display("model self-test: flat field offset %0d lane %0d column %0d gives %0d", o,
                       k, c, value);
            failures++;
          end
        end
    end

    // check a shifted ramp inside the lane
    for (int c = 0; c < COLUMNS; c++) begin
      model.rows[0][1][0][c] = 1000 + 8 * c;
      model.rows[0][2][0][c] = 1000 + 8 * c + 64;
    end
    for (int phase = 0; phase < 32; phase += 8) begin
      for (int shift = -1; shift <= 0; shift++) begin
        int o5;
        o5 = 32 * shift + phase;
        model.offset[0][0] = o5 * 512;
        model.offset[0][1] = 16 * 512;
        for (int c = 2; c <= 252; c++) begin
          int expect_value;
          model.interpolate(0, 0, c, value, grad_x, grad_y);
          expect_value = 1000 + 32 + 8 * c + o5 / 4;
          if (value != expect_value || grad_x != 8 || grad_y != 64) begin
            if (failures < 20)
              $display("model self-test: ramp o5 %0d column %0d gives %0d gx %0d gy %0d, expected %0d",
                       o5, c, value, grad_x, grad_y, expect_value);
            failures++;
          end
        end
      end
    end

    // check the clamp rows: at +1 only the live row, at -1 only row -1
    for (int c = 0; c < COLUMNS; c++) begin
      model.rows[1][0][3][c] = 111;
      model.rows[1][1][3][c] = 222;
      model.rows[1][2][3][c] = 333;
    end
    model.offset[1][0] = 0;
    model.offset[1][1] = OFFSET_LIMIT;
    model.interpolate(1, 3, 100, value, grad_x, grad_y);
    if (value != 333) failures++;
    model.offset[1][1] = -OFFSET_LIMIT;
    model.interpolate(1, 3, 100, value, grad_x, grad_y);
    if (value != 111) failures++;

    // check arbitration signs
    if (arbitrate(5, 9) != 5 || arbitrate(-5, -9) != -5 || arbitrate(5, -9) != 0 ||
        arbitrate(0, 7) != 0)
      failures++;
    return failures;
  endfunction

endpackage
