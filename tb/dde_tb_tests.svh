// Difference engine testbench runs

  // Shared steps

  // Program a working set for a waves scene and load its offsets
  task automatic program_working_set(input int mx, input int ex);
    program_set(thresh_word(120, 140), gain_word(mx, ex, mx, ex), offsets_word(0.0, 0.0),
                offsets_word(0.0, 0.0), 32'hF);
    apply(1);
  endtask

  task automatic read_drift_now();
    logic [31:0] left, right;
    read_drift(left, right);
  endtask

  function automatic real drift_pixels(logic [15:0] value);
    return real'(signed16(value)) / 16384.0;
  endfunction

  task automatic expect_drift_near(input int r, input real x, input real y, input real tolerance);
    logic [31:0] left, right, value;
    read_drift(left, right);
    value = (r == 0) ? left : right;
    $display("  reference %0d offsets x %0.4f y %0.4f, scene x %0.4f y %0.4f", r,
             drift_pixels(value[15:0]), drift_pixels(value[31:16]), x, y);
    if (drift_pixels(value[15:0]) - x > tolerance || x - drift_pixels(value[15:0]) > tolerance ||
        drift_pixels(value[31:16]) - y > tolerance || y - drift_pixels(value[31:16]) > tolerance)
      fail($sformatf("reference %0d has not converged to %0.3f %0.3f", r, x, y));
  endtask

  task automatic expect_drift_exact(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] got_left, got_right;
    read_drift(got_left, got_right);
    if (got_left !== left || got_right !== right)
      fail($sformatf("drift reads %h %h, expected %h %h", got_left, got_right, left, right));
  endtask

  // Wait for the stream's next slot snapshot to reach the register side
  task automatic wait_snapshot();
    wait_ps(slot_ps + SNAPSHOT_LAG_PS);
  endtask

  task automatic expect_errors_clean();
    logic [31:0] value;
    read_status(value);
    if ((value & STATUS_ERRORS) != 0) fail($sformatf("stream error bits set: %h", value));
  endtask

  // Check that the given error bits are set, then clear every error bit
  task automatic expect_and_clear(input logic [31:0] bits, input string what);
    logic [31:0] value;
    idle_cycles(4);
    wait_ps(now_ps() + SNAPSHOT_LAG_PS + 100_000);
    read_status(value);
    if ((value & bits) != bits) fail($sformatf("%s: STATUS %h lacks %h", what, value, bits));
    $display("  %s: STATUS %h", what, value);
    clear_status(STATUS_ERRORS);
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    read_status(value);
  endtask

  // DRIFT_COUNT must have moved by the lines sent since count_before, with no reset between
  task automatic expect_count_of_lines(input logic [31:0] count_before, input int lines_before);
    logic [31:0] count_after;
    longint ack_ps;
    int moved, sent;
    wait_ps(slot_ps + SNAPSHOT_LAG_PS);
    reg_read(ADDR_DRIFT_COUNT, count_after, ack_ps);
    board.check_drift_count(count_after, ack_ps);
    moved = int'(16'(count_after[15:0] - count_before[15:0]));
    sent = (snapshot_lines - lines_before) % 65536;
    $display("  DRIFT_COUNT moved by %0d over %0d complete lines sent", moved, sent);
    if (moved != sent)
      fail($sformatf("DRIFT_COUNT moved by %0d, the bench sent %0d complete lines", moved, sent));
  endtask

  // Loop gain word that gives a per-line loop gain near `target` on the current scene
  function automatic logic [31:0] tracker_gain(real target, int line_index);
    real energy[2];
    int mantissa[2], exponent[2];
    energy = '{0.0, 0.0};
    for (int k = 0; k < LANES; k++)
      for (int t = 2; t <= 253; t++) begin
        real x, y, gx, gy;
        x = real'(256 * k + t);
        y = real'(line_index);
        gx = (wave_value(x + 1.0, y) - wave_value(x - 1.0, y)) / 2.0;
        gy = wave_value(x, y + 0.5) - wave_value(x, y - 0.5);
        energy[0] += gx * gx;
        energy[1] += gy * gy;
      end
    for (int axis = 0; axis < 2; axis++) begin
      real ratio;
      ratio = target * 16384.0 * 4096.0 / energy[axis];
      exponent[axis] = 0;
      while (ratio * (2.0 ** exponent[axis]) < 128.0 && exponent[axis] < 15) exponent[axis]++;
      mantissa[axis] = int'(ratio * (2.0 ** exponent[axis]));
      if (mantissa[axis] > 255) mantissa[axis] = 255;
      if (mantissa[axis] < 1) mantissa[axis] = 1;
    end
    return gain_word(mantissa[0], exponent[0], mantissa[1], exponent[1]);
  endfunction

  // Sustained workload

  task automatic test_workload();
    int lines;
    real ratio;
    lines = 70;
    $display("workload: %0d lines at 288 cycles, waves scene with slow drift", lines);
    scene_waves(600.0);
    scene_shift(0, 0.30, -0.20, 0.0015, 0.0010);
    scene_shift(1, -0.25, 0.15, -0.0010, 0.0015);
    defect_rate = 400;
    defect_size = 260;
    program_working_set(96, 7);
    fork
      begin
        send_lines(1, 0);
        send_lines(lines - 1, 1);
      end
      begin
        for (int n = 4; n < lines; n += 6) begin
          wait_position(n, 10);
          read_drift_now();
        end
      end
    join
    drain();
    board.expect_primed = 1;
    expect_errors_clean();
    require(primed_beats > 64 * 256, "fewer than 64 primed lines");
    require(latency_max >= 0, "no output seen");
    ratio = real'(output_count) / real'(primed_beats);
    $display("workload: %0d valid outputs over %0d primed input beats, latency %0d to %0d",
             output_count, primed_beats, latency_min, latency_max);
    if (latency_min != latency_max) fail("latency varies");
    if (latency_max != LATENCY) fail($sformatf("latency %0d, specified %0d", latency_max, LATENCY));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d, limit %0d", latency_max, LATENCY_LIMIT));
    $display("FIGURE lane_pixels_per_cycle %0.3f", ratio);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Drift tracking and the tracker loop

  task automatic test_drift();
    real true_x[2], true_y[2];
    int lines;
    int base;
    lines = 48;
    scene_waves(700.0);
    for (int r = 0; r < 2; r++) begin
      true_x[r] = rng_real(-0.6, 0.6);
      true_y[r] = rng_real(-0.6, 0.6);
      scene_shift(r, true_x[r], true_y[r], 0.0, 0.0);
    end
    $display("drift: scene shifts left %0.3f %0.3f right %0.3f %0.3f", true_x[0], true_y[0],
             true_x[1], true_y[1]);
    program_set(thresh_word(120, 140), tracker_gain(0.35, 0), 0, 0, 32'hF);
    $display("drift: GAIN %h", shadow_gain);
    apply(1);
    fork
      send_lines(1, 0);
      read_drift_now();
    join
    fork
      send_lines(lines - 1, 1);
      begin
        // read each snapshot right after it should have arrived
        for (int n = 2; n < lines; n++) begin
          wait_position(n, 80);
          read_drift_now();
        end
      end
    join
    drain();
    for (int r = 0; r < 2; r++) expect_drift_near(r, true_x[r], true_y[r], 0.08);

    // move the scene slowly and follow it
    $display("drift: scene moves 0.004 pixel per line");
    for (int r = 0; r < 2; r++)
      scene_shift(r, true_x[r] - 0.004 * ref_line, true_y[r] + 0.003 * ref_line, 0.004, -0.003);
    base = ref_line;
    fork
      send_lines(24, 1);
      for (int n = base + 1; n < base + 24; n += 2) begin
        wait_position(n, 120);
        read_drift_now();
      end
    join
    drain();
    for (int r = 0; r < 2; r++)
      expect_drift_near(r, shift_x[r] + drift_x[r] * ref_line, shift_y[r] + drift_y[r] * ref_line,
                        0.1);
    expect_count_of_lines(0, 0);
    expect_errors_clean();
  endtask

  // Register accesses

  task automatic test_regs();
    logic [31:0] value, patterns[5];
    logic [7:0] rw_addr[5];
    longint ack_ps;
    int base;
    rw_addr = '{ADDR_THRESH, ADDR_GAIN, ADDR_INIT_L, ADDR_INIT_R, ADDR_SEAM_MASK};

    $display("regs: reset values and unmapped addresses");
    for (int a = 0; a < 256; a++) check_register(a[7:0]);

    $display("regs: read and write every register");
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw_addr[i]) begin
        patterns[i] = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : rng32();
        reg_store(rw_addr[i], patterns[i]);
      end
      foreach (rw_addr[i]) check_register(rw_addr[i]);
    end

    $display("regs: read-only registers ignore writes");
    reg_store(ADDR_ID, 32'hFFFF_FFFF);
    reg_store(ADDR_DRIFT_L, 32'h1234_5678);
    reg_store(ADDR_DRIFT_R, 32'h8765_4321);
    reg_store(ADDR_DRIFT_COUNT, 32'hFFFF_FFFF);
    reg_store(ADDR_STATUS, 32'h0000_0007);
    check_register(ADDR_ID);
    check_register(ADDR_DRIFT_L);
    check_register(ADDR_DRIFT_R);
    check_register(ADDR_DRIFT_COUNT);
    check_register(ADDR_STATUS);

    $display("regs: CTRL reads zero and LOAD_OFFSETS alone applies nothing");
    reg_store(ADDR_CTRL, 32'h0000_0002);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    reg_store(ADDR_CTRL, 32'hFFFF_FFFC);
    check_register(ADDR_STATUS);

    $display("regs: unmapped writes change nothing");
    for (int a = 0; a < 256; a++)
      if (write_mask(a[7:0]) == 0 && a != ADDR_CTRL && a != ADDR_STATUS)
        reg_store(a[7:0], rng32());
    for (int a = 0; a < 256; a++) check_register(a[7:0]);

    // status bits from real stream errors
    $display("regs: W1C bits");
    scene_waves(500.0);
    defect_rate = 50;
    defect_size = 250;
    program_set(thresh_word(100, 120), gain_word(0, 0, 0, 0), 0, 0, 32'hF);
    apply(0);
    send_lines(2, 0);
    begin
      line_t cfg;
      cfg = normal_line(1);
      cfg.beats = 150;
      cfg.blank = 0;
      send_line(cfg);
      cfg = normal_line(1);
      cfg.gap_at = 40;
      cfg.gap_length = 2;
      send_line(cfg);
    end
    send_lines(1, 1);
    idle_cycles(20);
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    read_status(value);
    if ((value & 32'h1400) != 32'h1400) fail($sformatf("EARLY_SOL and GAP not set: %h", value));
    clear_status(32'h0000_0000);
    read_status(value);
    if ((value & 32'h1400) != 32'h1400) fail("writing zero cleared a W1C bit");
    clear_status(32'h0000_0400);
    read_status(value);
    if (value[10] || !value[12]) fail($sformatf("W1C of EARLY_SOL alone gives %h", value));
    clear_status(32'h0000_1000);
    check_status_now();

    // a write during the transfer goes with the next apply
    $display("regs: write during an apply");
    send_lines(3, 1);
    fork
      send_lines(4, 1);
      begin
        wait_position(ref_line, 20);
        reg_store(ADDR_THRESH, thresh_word(60, 70));
        apply(0);
        reg_store(ADDR_THRESH, thresh_word(400, 420));
        check_register(ADDR_THRESH);
        wait_position(ref_line + 2, 20);
        apply(0);
      end
    join

    // drift reads around the update slot
    $display("regs: drift reads during updates");
    scene_shift(0, 0.6, -0.5, 0.0, 0.0);
    scene_shift(1, -0.5, 0.6, 0.0, 0.0);
    reg_store(ADDR_GAIN, gain_word(200, 5, 200, 5));
    apply(0);
    base = ref_line;
    fork
      send_lines(14, 1);
      begin
        for (int n = 0; n < 6; n++) begin
          wait_position(base + 2 * n, 230 + 3 * n);
          repeat (3) read_drift_now();
        end
      end
    join
    drain();
    $display("regs: slowest reg_ack %0d cycles", ack_wait_max);
    require(ack_wait_max > 0, "no register access was timed");
  endtask

  // Settings and apply

  task automatic test_apply();
    logic [31:0] value;
    longint ack_ps;

    // (1) no apply: the defaults, even with the registers written
    $display("apply: defaults after reset with settings written but not applied");
    scene_waves(500.0);
    defect_rate = 30;
    defect_size = 300;
    program_set(thresh_word(40, 50), gain_word(255, 0, 255, 0), offsets_word(0.5, 0.5),
                offsets_word(-0.5, -0.5), 32'h0);
    send_lines(1, 0);
    send_lines(5, 1);
    drain();
    expect_drift_exact(0, 0);
    require(board.candidates[0].active == default_settings(), "model not at the defaults");

    // (1) a set applied before the stream starts waits and takes the first slot
    $display("apply: a set applied before the stream starts");
    pixel_reset(pixel_reset_length());
    idle_cycles(10);
    apply(1);
    repeat (10) begin
      read_status(value);
      if (value[1:0] != 2'b11) fail($sformatf("set not pending before the stream: %h", value));
    end
    send_lines(1, 0);
    send_lines(4, 1);
    drain();
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    check_status_now();

    // (2) a load then an apply without it, with the sensor stopped
    $display("apply: LOAD_OFFSETS then a plain apply with the sensor stopped");
    idle_cycles(40);
    program_set(thresh_word(90, 90), gain_word(0, 0, 0, 0), offsets_word(0.25, -0.375),
                offsets_word(-0.125, 0.5), 32'hF);
    apply(1);
    reg_store(ADDR_INIT_L, offsets_word(0.75, 0.125));
    reg_store(ADDR_THRESH, thresh_word(150, 80));
    apply(0);
    for (int i = 0; i < 40; i++) begin
      read_status(value);
      if (value[1:0] != 2'b11) fail($sformatf("APPLY_PENDING and LOAD_PENDING lost: %h", value));
    end
    require(ack_wait_max <= 2, "register port slowed down with the sensor stopped");
    send_lines(3, 1);
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    check_status_now();
    expect_drift_exact(offsets_word(0.75, 0.125), offsets_word(-0.125, 0.5));

    // DR-4: threshold changes at eight phases, tracker running
    $display("apply: threshold change at eight phases of a line");
    scene_shift(0, 0.4, -0.3, 0.0, 0.0);
    scene_shift(1, -0.35, 0.25, 0.0, 0.0);
    program_set(thresh_word(120, 110), gain_word(128, 6, 128, 6), 0, 0, 32'hF);
    apply(1);
    send_lines(6, 1);
    begin
      int phases[8];
      phases = '{0, 36, 72, 108, 144, 180, 216, 255};
      foreach (phases[p]) begin
        fork
          send_lines(2, 1);
          begin
            // lead by the access time so that the acknowledge lands on the phase
            reg_store(ADDR_THRESH, thresh_word(60 + 40 * (p % 3), 200 - 30 * (p % 4)));
          wait_position(ref_line, phases[p] - 10 < 0 ? 0 : phases[p] - 10);
          apply_settings(0, ack_ps);
            $display("  phase %0d: applied at line %0d cycle %0d, %0d outcomes", phases[p],
                     ref_line, drv_position, board.candidates.size());
          end
        join
        read_drift_now();
      end
    end

    // an offset load at mid-line is used from the next first pixel
    $display("apply: offset load used from the next line");
    for (int trial = 0; trial < 3; trial++) begin
      fork
        send_lines(2, 1);
        begin
          wait_position(ref_line, 60 + 90 * trial);
          reg_store(ADDR_INIT_L, offsets_word(rng_real(-0.9, 0.9), rng_real(-0.9, 0.9)));
          reg_store(ADDR_INIT_R, offsets_word(rng_real(-0.9, 0.9), rng_real(-0.9, 0.9)));
          apply(1);
        end
      join
    end
    drain();
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    check_status_now();
    read_drift_now();
  endtask

  // Resets

  task automatic test_resets();
    logic [31:0] value;
    longint ack_ps;
    scene_waves(600.0);
    scene_shift(0, 0.3, 0.2, 0.0, 0.0);
    scene_shift(1, -0.2, -0.3, 0.0, 0.0);
    defect_rate = 100;
    program_working_set(128, 6);
    send_lines(1, 0);
    send_lines(6, 1);

    // pixel reset alone in mid-line, register port busy throughout
    $display("resets: rst_pix_n alone at beat 120");
    fork
      send_lines(4, 1);
      begin
        wait_position(ref_line, 120);
        @(negedge clk_pix);
        rst_pix_n = 0;
        repeat (12) @(negedge clk_pix);
        check_register(ADDR_THRESH);
        read_drift_now();
        repeat (30) @(negedge clk_pix);
        rst_pix_n = 1;
        reg_read(ADDR_THRESH, value, ack_ps);
        if (value !== shadow_thresh) fail("register read right after rst_pix_n");
        wait_ps(now_ps() + SNAPSHOT_LAG_PS);
        read_status(value);
        if (!value[15]) fail("STATUS.PIX_RESET not set");
        clear_status(32'h8000);
        check_status_now();
        read_drift_now();
      end
    join
    send_lines(2, 1);
    $display("resets: the pixel side runs on the defaults until an apply");
    require(board.candidates[0].active == default_settings(), "model not at the defaults");
    apply(1);
    send_lines(3, 1);
    read_drift_now();

    // apply during a pixel reset is sent after it
    $display("resets: apply during rst_pix_n");
    fork
      send_lines(4, 1);
      begin
        wait_position(ref_line, 100);
        @(negedge clk_pix);
        rst_pix_n = 0;
        reg_store(ADDR_THRESH, thresh_word(75, 85));
        apply(1);
        repeat (pixel_reset_length()) @(negedge clk_pix);
        rst_pix_n = 1;
      end
    join
    send_lines(2, 1);
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    read_status(value);
    clear_status(32'h8000);
    read_drift_now();

    // register reset alone in mid-line; the pixel side keeps its sets
    $display("resets: rst_reg_n alone at beat 60");
    fork
      send_lines(4, 1);
      begin
        wait_position(ref_line, 60);
        @(negedge clk_reg);
        register_reset_assert();
        repeat (6) @(negedge clk_reg);
        register_reset_release();
        reg_access(0, ADDR_DRIFT_L, 0, value, ack_ps, 1);
        if (value !== 0) fail($sformatf("DRIFT_L %h right after rst_reg_n", value));
        for (int a = 0; a < 20; a++) check_register(a[7:0]);
        wait_snapshot();
        read_drift_now();
      end
    join
    check_status_now();

    // both resets at their minimum length, alone and together
    $display("resets: minimum length, alone and together");
    program_working_set(128, 6);
    send_lines(3, 1);
    fork
      send_lines(3, 1);
      begin
        wait_position(ref_line, 30);
        pixel_reset(pixel_reset_minimum());
        reg_access(0, ADDR_STATUS, 0, value, ack_ps, 1);
        board.check_status(value, ack_ps);
        wait_ps(now_ps() + SNAPSHOT_LAG_PS);
        read_status(value);
        if (!value[15]) fail("STATUS.PIX_RESET not set by a minimum-length rst_pix_n");
        clear_status(32'h8000);
      end
    join
    require(board.candidates[0].active == default_settings(), "pixel reset did not act in the model");
    fork
      send_lines(3, 1);
      begin
        wait_position(ref_line, 100);
        program_set(thresh_word(99, 101), gain_word(7, 1, 9, 2), 32'h1234_0567,
                    32'h0765_1234, 32'h3);
        @(negedge clk_reg);
        register_reset_assert();
        repeat (REGISTER_RESET_CYCLES) @(negedge clk_reg);
        register_reset_release();
        reg_access(0, ADDR_THRESH, 0, value, ack_ps, 1);
        if (value !== 32'h0100_0100) fail($sformatf("THRESH %h after minimum rst_reg_n", value));
        for (int a = 0; a < 20; a++) check_register(a[7:0]);
      end
    join
    program_working_set(128, 6);
    send_lines(3, 1);
    fork
      send_lines(4, 1);
      begin
        wait_position(ref_line, 200);
        fork
          pixel_reset(pixel_reset_minimum());
          register_reset(REGISTER_RESET_CYCLES);
        join
        reg_access(0, ADDR_ID, 0, value, ack_ps, 1);
        if (value !== (32'hDDE0_0000 | LANES)) fail("ID after both resets");
        for (int a = 0; a < 20; a++) check_register(a[7:0]);
      end
    join
    program_working_set(128, 6);
    send_lines(3, 1);

    // A pixel reset early in the blanking cancels that line's slot, and no
    // slot follows the release before the next complete line
    $display("resets: rst_pix_n 4 cycles into the blanking, then 300 idle cycles");
    fork
      begin
        send_lines(1, 1);
        idle_cycles(300);
      end
      begin
        wait_position(ref_line, 256 + 4);
        @(negedge clk_pix);
        rst_pix_n = 0;
        check_register(ADDR_DRIFT_COUNT);
        repeat (40) @(negedge clk_pix);
        rst_pix_n = 1;
      end
    join
    check_register(ADDR_DRIFT_COUNT);
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    read_status(value);
    if (!value[15]) fail("STATUS.PIX_RESET not set by a reset in the blanking");
    clear_status(32'h8000);
    program_working_set(128, 6);
    send_lines(3, 1);
    drain();
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    check_register(ADDR_DRIFT_COUNT);
    read_drift_now();
  endtask

  // Resets in each cycle of a crossing

  // Set whose every field differs from the last one
  task automatic program_trial_set(input int trial);
    program_set(thresh_word(80 + 37 * (trial % 5), 90 + 29 * (trial % 7)),
                gain_word(100 + 13 * (trial % 9), 5 + trial % 3, 90 + 11 * (trial % 8),
                          6 - trial % 2),
                offsets_word(0.1 * ((trial % 7) - 3), 0.09 * ((trial % 5) - 2)),
                offsets_word(-0.08 * ((trial % 6) - 3), 0.07 * ((trial % 9) - 4)),
                32'h0 | ((trial * 5) % 16));
  endtask

  // Which set the surviving outcome runs on
  function automatic string set_outcome(settings_t applied);
    if (board.candidates.size() != 1) return "still open";
    if (board.candidates[0].active == default_settings()) return "defaults";
    if (board.candidates[0].active.bright == applied.bright &&
        board.candidates[0].active.dark == applied.dark)
      return "new";
    return "old";
  endfunction

  task automatic test_cdc_apply();
    longint ack_ps;
    longint trial_reset_ps;
    settings_t trial_set;
    logic [31:0] value;
    scene_waves(600.0);
    scene_shift(0, 0.5, -0.4, 0.0, 0.0);
    scene_shift(1, -0.45, 0.5, 0.0, 0.0);
    defect_rate = 20;
    defect_size = 200;
    program_trial_set(0);
    apply(1);
    send_lines(1, 0);
    send_lines(3, 1);

    $display("cdc: rst_reg_n in each cycle of a settings transfer");
    for (int trial = 0; trial < 14; trial++) begin
      fork
        send_lines(2, 1);
        begin
          int acks;
          wait_position(ref_line, 30);
          program_trial_set(trial + 1);
          trial_set = shadow_set();
          acks = apply_acks;
          fork
            apply_settings(1, ack_ps);
            begin
              // count from the acknowledging edge, with a varying part of a cycle on top
              while (apply_acks <= acks) @(apply_ack_event);
              repeat (trial) @(negedge clk_reg);
              #(real'(trial % 4) * 9.0);
              register_reset_assert();

              // a reset that falls between edges takes one edge more to cover its minimum
              repeat (register_reset_length() + (trial % 4 != 0)) @(negedge clk_reg);
              register_reset_release();
            end
          join
        end
      join
      $display("  trial %0d: rst_reg_n %0d ps after the apply, set %s", trial,
               board.reg_reset_assert_ps - last_apply_ack_ps, set_outcome(trial_set));
      read_drift_now();
      check_status_now();
    end

    $display("cdc: rst_pix_n in each cycle of a settings transfer");
    for (int trial = 0; trial < 24; trial++) begin
      fork
        send_lines(4, 1);
        begin
          int acks;
          longint reset_ps;
          wait_position(ref_line, 30);
          program_trial_set(trial + 20);
          trial_set = shadow_set();
          acks = apply_acks;
          fork
            apply_settings(1, ack_ps);
            begin
              while (apply_acks <= acks) @(apply_ack_event);
              repeat (2 * trial) @(negedge clk_pix);
              reset_ps = now_ps();
              pixel_reset(pixel_reset_length());
            end
          join
          trial_reset_ps = reset_ps - last_apply_ack_ps;
        end
      join
      $display("  trial %0d: rst_pix_n %0d ps after the apply, set %s", trial, trial_reset_ps,
               set_outcome(trial_set));
      read_drift_now();
      clear_status(32'h8000);
    end
    drain();
  endtask

  localparam real DRIFT_TRANSFER_NS = 400.0;

  task automatic test_cdc_drift();
    logic [31:0] value;
    longint ack_ps;
    int drift_trials;
    watchdog_ns = 2_000_000;
    scene_waves(700.0);
    defect_rate = 0;
    program_set(thresh_word(200, 200), gain_word(160, 6, 160, 6), 0, 0, 32'hF);
    apply(1);

    // far from convergence, so every snapshot differs from the last in all four offsets
    $display("cdc: rst_reg_n in each cycle of a drift transfer");
    for (int trial = 0; trial < 14; trial++) begin
      scene_shift(0, (trial % 2) ? 0.8 : -0.8, (trial % 2) ? -0.7 : 0.7, 0.0, 0.0);
      scene_shift(1, (trial % 2) ? -0.75 : 0.75, (trial % 2) ? 0.8 : -0.8, 0.0, 0.0);
      fork
        send_lines(3, 1);
        begin
          wait_position(ref_line, 257);
          wait_ps(slot_ps + (trial - 2) * 40_000 + (trial % 4) * 7_000);
          @(negedge clk_reg);
          register_reset_assert();
          repeat (register_reset_length()) @(negedge clk_reg);
          register_reset_release();
          reg_access(0, ADDR_DRIFT_L, 0, value, ack_ps, 1);
          if (!board.drift_allowed(0, value, ack_ps)) fail($sformatf("DRIFT_L %h after cut", value));
          repeat (3) read_drift_now();
          program_set(thresh_word(200, 200), gain_word(160, 6, 160, 6), 0, 0, 32'hF);
          apply(0);
        end
      join
      read_drift_now();
    end

    // The sweep starts 6 cycles ahead of the slot and runs past the transfer's end, which
    // comes within about 330 ns of the slot at each of the three pixel periods.
    drift_trials = 6 + int'($ceil(DRIFT_TRANSFER_NS / pix_period));
    $display("cdc: rst_pix_n in each clk_pix cycle of a drift transfer, %0d trials", drift_trials);
    for (int trial = 0; trial < drift_trials; trial++) begin
      fork
        send_lines(4, 1);
        begin
          wait_position(ref_line, 257);
          wait_pixel_ps(slot_ps + longint'((trial - 6) * pix_period * 1000.0));
          pixel_reset(pixel_reset_length());
          repeat (4) read_drift_now();
          program_set(thresh_word(200, 200), gain_word(160, 6, 160, 6), 0, 0, 32'hF);
          apply(0);
        end
      join
      read_drift_now();
    end
    clear_status(STATUS_ERRORS);
    drain();
  endtask

  // Drift reads against error snapshots and resets

  // Offsets of set i of the load sequence
  function automatic logic [31:0] set_offsets(int r, int i);
    logic [15:0] x, y;
    x = (r == 0) ? 16'h0400 : 16'h0C00;
    y = (r == 0) ? 16'h0800 : 16'h1000;
    return {y + 16'(16 * i), x + 16'(16 * i)};
  endfunction

  // Set of the sequence that a pair of drift words holds, or -1
  function automatic int set_index(logic [31:0] left, logic [31:0] right);
    int i;
    i = (int'(left[15:0]) - 'h0400) / 16;
    if (i < 0 || left !== set_offsets(0, i) || right !== set_offsets(1, i)) return -1;
    return i;
  endfunction

  task automatic load_pair(input logic [31:0] left, input logic [31:0] right);
    reg_store(ADDR_INIT_L, left);
    reg_store(ADDR_INIT_R, right);
    apply(1);
  endtask

  // One test beat with no reference beat, a test misalign that breaks no line
  function automatic line_t lone_test_beat();
    line_t cfg;
    cfg = normal_line(1);
    cfg.beats = 0;
    cfg.blank = 4;
    cfg.test_blank_at = 0;
    cfg.test_blank_length = 1;
    return cfg;
  endfunction

  task automatic test_drift_read();
    line_t cfg;
    logic [31:0] left, right, value, count_before, loaded_left, loaded_right;
    longint ack_ps;
    int base, lines, lines_before;
    lines = 24;
    scene_waves(600.0);
    for (int r = 0; r < 2; r++) scene_shift(r, 0.0, 0.0, 0.0, 0.0);
    defect_rate = 200;

    // Load a new set at every slot, with GAIN 0. A test beat 2 edges before the slot starts an
    // error snapshot just ahead of the slot's own. The next set's offset words are written
    // right after each apply, so that only the apply has to follow the reads of a line.
    $display("drift_read: GAIN 0, a set loaded at each of %0d slots, a test beat 2 edges ahead",
             lines);
    base = ref_line + 3;
    program_set(thresh_word(120, 140), 0, set_offsets(0, base - 1), set_offsets(1, base - 1),
                32'hF);
    apply(1);
    reg_store(ADDR_INIT_L, set_offsets(0, base));
    reg_store(ADDR_INIT_R, set_offsets(1, base));
    send_lines(1, 0);
    send_lines(2, 1);
    wait_snapshot();
    reg_read(ADDR_DRIFT_COUNT, count_before, ack_ps);
    board.check_drift_count(count_before, ack_ps);
    lines_before = snapshot_lines;
    cfg = normal_line(1);
    cfg.blank = 48;
    cfg.test_blank_at = 17;
    cfg.test_blank_length = 1;
    fork
      repeat (lines) send_line(cfg);

      // start the reads from 320 ns to 21 ns ahead of the test beat, 13 ns later each line
      for (int n = 0; n < lines; n++) begin
        int index, lead;
        wait_position(base + n, 8);
        apply(1);
        reg_store(ADDR_INIT_L, set_offsets(0, base + n + 1));
        reg_store(ADDR_INIT_R, set_offsets(1, base + n + 1));
        lead = int'($floor((320.0 - 13.0 * n) / pix_period));
        wait_position(base + n, 274 - lead);
        read_drift(left, right);
        index = set_index(left, right);
        if (index != base + n - 1 && index != base + n)
          fail($sformatf("line %0d: DRIFT_L %h and DRIFT_R %h are not the set of line %0d or %0d",
                         base + n, left, right, base + n - 1, base + n));
      end
    join
    drain();
    expect_and_clear(32'h0200, "test beat before every slot");
    expect_count_of_lines(count_before, lines_before);
    expect_drift_exact(set_offsets(0, ref_line - 1), set_offsets(1, ref_line - 1));

    // reset the pixel side alone, whose offsets then go to zero, and send an error snapshot of them
    $display("drift_read: rst_pix_n alone, then a test beat without references");
    for (int trial = 0; trial < 4; trial++) begin
      loaded_left = 32'h1000_1000 + 32'h0010_0010 * trial;
      loaded_right = 32'h2000_2000 + 32'h0010_0010 * trial;
      load_pair(loaded_left, loaded_right);
      send_lines(3, 1);
      wait_snapshot();
      expect_drift_exact(loaded_left, loaded_right);
      read_status(value);
      if (!value[2]) fail($sformatf("STATUS.PRIMED clear after three lines (STATUS %h)", value));
      fork
        begin
          pixel_reset(pixel_reset_minimum());
          repeat (3) @(negedge clk_reg);
          send_line(lone_test_beat());
        end
        begin
          @(posedge rst_pix_n);
          repeat (trial) @(negedge clk_reg);
          read_drift(left, right);
        end
      join
      $display("  trial %0d: reads from %0d clk_reg cycles after the release give %h %h", trial,
               trial, left, right);
      if (left !== loaded_left || right !== loaded_right)
        fail($sformatf("drift reads %h %h after rst_pix_n, expected the loaded %h %h", left, right,
                       loaded_left, loaded_right));
      wait_ps(now_ps() + SNAPSHOT_LAG_PS);
      expect_drift_exact(loaded_left, loaded_right);
      read_status(value);
      if (!value[2]) fail($sformatf("STATUS.PRIMED cleared by rst_pix_n (STATUS %h)", value));
      if (!value[15]) fail($sformatf("STATUS.PIX_RESET clear after rst_pix_n (STATUS %h)", value));
      clear_status(STATUS_ERRORS);
    end

    // reset the register side alone, then send an error snapshot ahead of the first slot
    $display("drift_read: rst_reg_n alone, then a test beat without references");
    for (int trial = 0; trial < 4; trial++) begin
      loaded_left = 32'h1000_1001 + 32'h0010_0010 * trial;
      loaded_right = 32'h2000_2001 + 32'h0010_0010 * trial;
      load_pair(loaded_left, loaded_right);
      send_lines(3, 1);
      wait_snapshot();
      expect_drift_exact(loaded_left, loaded_right);
      fork
        begin
          register_reset(REGISTER_RESET_CYCLES);
          repeat (3) @(negedge clk_reg);
          send_line(lone_test_beat());
        end
        begin
          @(posedge rst_reg_n);
          repeat (trial) @(negedge clk_reg);
          read_drift(left, right);
        end
      join
      $display("  trial %0d: reads from %0d clk_reg cycles after the release give %h %h", trial,
               trial, left, right);
      if (left !== 0 || right !== 0)
        fail($sformatf("drift reads %h %h after rst_reg_n, before any counted snapshot", left,
                       right));
      wait_ps(now_ps() + SNAPSHOT_LAG_PS);
      expect_drift_exact(0, 0);
      reg_read(ADDR_DRIFT_COUNT, value, ack_ps);
      board.check_drift_count(value, ack_ps);
      if (value !== 0) fail($sformatf("DRIFT_COUNT %h after rst_reg_n with no slot since", value));
      expect_and_clear(32'h0200, "test beat after rst_reg_n");

      // count the first slot after the reset, which brings the pixel side's offsets
      lines_before = snapshot_lines;
      send_lines(1, 1);
      expect_count_of_lines(0, lines_before);
      expect_drift_exact(loaded_left, loaded_right);
    end
    drain();
    expect_errors_clean();
  endtask

  // Stream errors

  // Release rst_pix_n so that the first beat the block takes is `beat` of the next line
  task automatic release_at(input int beat);
    $display("errors: rst_pix_n released for beat %0d", beat);
    @(negedge clk_pix);
    rst_pix_n = 0;
    idle_cycles(pixel_reset_length());

    // the synchronizer holds the reset for two edges after the release
    if (beat < 2) begin
      @(negedge clk_pix);
      rst_pix_n = 1;
      if (beat == 0) idle_cycles(1);
      send_line(normal_line(1));
    end else begin
      fork
        send_line(normal_line(1));
        begin
          @(negedge clk_pix);
          repeat (beat - 2) @(negedge clk_pix);
          rst_pix_n = 1;
        end
      join
    end
    require(board.candidates[0].started == (beat == 0), "release missed its beat");
    send_lines(4, 1);
    clear_status(32'h8000);
  endtask

  task automatic test_errors();
    line_t cfg;
    scene_waves(600.0);
    scene_shift(0, 0.2, 0.1, 0.0, 0.0);
    scene_shift(1, -0.1, -0.2, 0.0, 0.0);
    defect_rate = 100;
    program_working_set(128, 6);
    send_lines(1, 0);
    send_lines(3, 1);

    $display("errors: early start-of-line at beat 150");
    cfg = normal_line(1);
    cfg.beats = 150;
    cfg.blank = 0;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h0400, "early start-of-line");

    $display("errors: 200-beat line");
    cfg = normal_line(1);
    cfg.beats = 200;
    cfg.blank = 88;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h1000, "200-beat line");

    $display("errors: 257-beat line");
    cfg = normal_line(1);
    cfg.beats = 257;
    cfg.blank = 31;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h0800, "257-beat line");

    $display("errors: gap at beat 120");
    cfg = normal_line(1);
    cfg.gap_at = 120;
    cfg.gap_length = 3;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h1000, "gap");

    $display("errors: short blanking before and after the slot");
    cfg = normal_line(1);
    cfg.blank = 10;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h2000, "blanking of 10");
    cfg = normal_line(1);
    cfg.blank = 26;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h2000, "blanking of 26");
    cfg = normal_line(1);
    cfg.blank = 31;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h2000, "blanking of 31");

    $display("errors: misaligned references");
    cfg = normal_line(1);
    cfg.right_drop_at = 100;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h0100, "right valid dropped");
    cfg = normal_line(1);
    cfg.right_sol_at = 60;
    send_line(cfg);
    send_lines(4, 1);
    expect_and_clear(32'h0100, "extra right start-of-line");

    $display("errors: test misalign");
    cfg = normal_line(1);
    cfg.test_blank_at = 5;
    cfg.test_blank_length = 3;
    send_line(cfg);
    send_lines(2, 1);
    expect_and_clear(32'h0200, "test valid in blanking");
    cfg = normal_line(1);
    cfg.test_sol_at = 5;
    send_line(cfg);
    send_lines(2, 1);
    expect_and_clear(32'h0200, "extra test start-of-line");

    // test stream out of step with the references at both ends of a line
    begin
      int shifts[3];
      shifts = '{1, 2, -1};
      foreach (shifts[i]) begin
        string what;
        what = $sformatf("test stream %0d cycles late", shifts[i]);
        if (shifts[i] == 1) what = "test stream 1 cycle late";
        if (shifts[i] == -1) what = "test stream 1 cycle early";
        $display("errors: %s", what);
        cfg = normal_line(1);
        cfg.test_shift = shifts[i];
        send_line(cfg);
        send_lines(2, 1);
        expect_and_clear(32'h0200, what);
      end
    end
    $display("errors: test start-of-line on the last beat, test valid right after it");
    cfg = normal_line(1);
    cfg.test_sol_at = 255;
    send_line(cfg);
    send_lines(2, 1);
    expect_and_clear(32'h0200, "test start-of-line on beat 255");
    cfg = normal_line(1);
    cfg.test_blank_at = 0;
    cfg.test_blank_length = 1;
    send_line(cfg);
    send_lines(2, 1);
    expect_and_clear(32'h0200, "test valid on the cycle after beat 255");

    // DR-3 release points
    release_at(0);
    release_at(1);
    release_at(100);
    release_at(255);
    release_at(256 + 10);
    expect_errors_clean();

    // a whole scan: reference-only first line, test one line behind
    $display("errors: scan with a reference-only first line");
    pixel_reset(pixel_reset_length());
    idle_cycles(20);
    clear_status(32'h8000);
    program_working_set(128, 6);
    idle_cycles(100);
    begin
      int earlier;
      send_lines(1, 0);
      send_lines(5, 1);
      drain();
      expect_errors_clean();
      earlier = output_count;
      $display("errors: test line without references");
      cfg = normal_line(1);
      cfg.refs_on = 0;
      send_line(cfg);
      drain();
      if (output_count != earlier) fail("output from a test line without references");
      expect_and_clear(32'h0200, "test without references");
    end
  endtask

  // DR-1 edges and seams

  task automatic load_offsets(input real lx, input real ly, input real rx, input real ry);
    reg_store(ADDR_INIT_L, offsets_word(lx, ly));
    reg_store(ADDR_INIT_R, offsets_word(rx, ry));
    apply(1);
  endtask

  task automatic edge_combination(input real x, input real y);
    fork
      send_lines(2, 1);
      begin
        wait_position(ref_line, 20);
        load_offsets(x, y, x, y);
      end
    join
  endtask

  task automatic test_edges();
    real xs[5], ys[2];
    logic [31:0] left, right;
    int earlier[4];
    int base;
    xs = '{-0.97, -0.5, 0.0, 0.5, 0.97};
    ys = '{-0.5, 0.5};
    program_set(thresh_word(256, 256), 0, 0, 0, 32'hF);
    apply(0);

    $display("edges: flat field, seam mask on");
    scene_kind = SCENE_FLAT;
    flat_level = 2000;
    send_lines(1, 0);
    send_lines(2, 1);
    foreach (xs[i])
      foreach (ys[j]) edge_combination(xs[i], ys[j]);

    $display("edges: step at every seam, seam mask off");
    scene_kind = SCENE_SEAMS;
    reg_store(ADDR_SEAM_MASK, 32'h0);
    apply(0);
    send_lines(2, 1);
    earlier = board.candidates[0].nonzero_edge;
    foreach (xs[i])
      foreach (ys[j]) begin
        for (int r = 0; r < 2; r++) scene_shift(r, xs[i], ys[j], 0.0, 0.0);
        edge_combination(xs[i], ys[j]);
      end
    for (int i = 0; i < 3; i++)
      require(board.candidates[0].nonzero_edge[i] > earlier[i], "no difference at an edge column");
    $display("edges: latency at columns 0, 1, 254, 255: %0d %0d %0d %0d", edge_latency[0],
             edge_latency[1], edge_latency[2], edge_latency[3]);
    foreach (edge_latency[i])
      if (edge_latency[i] != LATENCY) fail("edge column latency differs");

    // second review case: columns 1 and 254 at x = +0.5 and -0.5
    $display("edges: seam step at x = +0.5 and -0.5, mask 0xF then 0x9");
    for (int m = 0; m < 2; m++) begin
      reg_store(ADDR_SEAM_MASK, m ? 32'h9 : 32'hF);
      apply(0);
      earlier = board.candidates[0].nonzero_edge;
      for (int s = 0; s < 2; s++) begin
        real x;
        x = s ? -0.5 : 0.5;
        for (int r = 0; r < 2; r++) scene_shift(r, x, 0.0, 0.0, 0.0);
        edge_combination(x, 0.0);
      end
      require(board.candidates[0].nonzero_edge[0] > earlier[0] && board.candidates[0].nonzero_edge[2] > earlier[2],
              "columns 1 and 254 show no difference to mask");
    end

    // a long flat field with the loop closed keeps the loaded offsets
    $display("edges: 100 flat lines, gain on, no drift");
    scene_kind = SCENE_FLAT;
    flat_level = 2000;
    send_lines(3, 1);
    program_set(thresh_word(256, 256), gain_word(255, 0, 255, 0), offsets_word(0.97, 0.5),
                offsets_word(-0.97, -0.5), 32'hF);
    apply(1);
    base = ref_line;
    fork
      send_lines(100, 1);
      for (int n = base + 4; n < base + 100; n += 10) begin
        wait_position(n, 100);
        expect_drift_exact(offsets_word(0.97, 0.5), offsets_word(-0.97, -0.5));
      end
    join
    drain();
    expect_drift_exact(offsets_word(0.97, 0.5), offsets_word(-0.97, -0.5));
    expect_errors_clean();
  endtask

  // DR-2 clamps

  task automatic test_clamps();
    logic [31:0] left, right;
    int base;
    scene_waves(700.0);
    defect_rate = 200;
    program_set(thresh_word(150, 150), 0, 32'hC000_4000, 32'h4000_C000, 32'hF);
    apply(1);
    $display("clamps: initial offsets at the clamps");
    send_lines(1, 0);
    send_lines(3, 1);
    expect_drift_exact(32'hC000_4000, 32'h4000_C000);
    fork
      send_lines(3, 1);
      begin
        wait_position(ref_line, 20);
        load_offsets(1.0, 1.0, -1.0, -1.0);
      end
    join
    $display("clamps: initial offsets beyond the clamps");
    reg_store(ADDR_INIT_L, {16'h8000, 16'h4E20});
    reg_store(ADDR_INIT_R, {16'h7FFF, 16'hB1E0});
    fork
      send_lines(3, 1);
      begin
        wait_position(ref_line, 20);
        apply(1);
      end
    join
    expect_drift_exact(32'hC000_4000, 32'h4000_C000);

    $display("clamps: drift into every clamp");
    for (int pass = 0; pass < 2; pass++) begin
      real sign;
      sign = pass ? -1.0 : 1.0;
      scene_shift(0, 1.45 * sign, -1.45 * sign, 0.0, 0.0);
      scene_shift(1, -1.45 * sign, 1.45 * sign, 0.0, 0.0);
      program_set(thresh_word(150, 150), gain_word(160, 5, 160, 5), 0, 0, 32'hF);
      fork
        send_lines(24, 1);
        begin
          wait_position(ref_line, 20);
          apply(1);
          base = ref_line;
          for (int n = base + 2; n < base + 22; n += 3) begin
            wait_position(n, 100);
            read_drift_now();
          end
        end
      join
      read_drift(left, right);
      if (pass == 0) begin
        if (left !== 32'hC000_4000 || right !== 32'h4000_C000)
          fail($sformatf("tracker did not reach the clamps: %h %h", left, right));
      end else begin
        if (left !== 32'h4000_C000 || right !== 32'hC000_4000)
          fail($sformatf("tracker did not reach the clamps: %h %h", left, right));
      end
    end
    drain();
    expect_errors_clean();
  endtask

  // Minimum resets from the start state, and resets that cut a settings transfer

  localparam longint REG_PS = longint'(REG_PERIOD * 1000.0);

  // Raise an access in the cycle that rst_reg_n rises; it waits for the two synchronizer edges
  task automatic access_after_register_reset(input bit write, input logic [7:0] addr,
                                             input logic [31:0] wdata, output logic [31:0] value);
    longint ack_ps, delay_ps;
    reg_access(write, addr, wdata, value, ack_ps, 1);
    delay_ps = ack_ps - board.reg_reset_release_ps;
    if (delay_ps < 2 * REG_PS || delay_ps > 3 * REG_PS)
      fail($sformatf("access to %h raised as rst_reg_n rose was acknowledged after %0d ps", addr,
                     delay_ps));
  endtask

  // Release rst_pix_n in the cycle that drives beat 0 of the next lines
  task automatic pixel_reset_before_lines(input int lines);
    @(negedge clk_pix);
    rst_pix_n = 0;
    repeat (pixel_reset_length() - 1) @(negedge clk_pix);
    fork
      send_lines(lines, 1);
      begin
        @(negedge clk_pix);
        rst_pix_n = 1;
      end
    join
  endtask

  // Both resets held for their minimum length, or random lengths, from the start state
  task automatic start_minimum();
    logic [31:0] value;
    bench_defaults();
    $display("start: both resets at %s, then an ID read and a start-of-line",
             random_reset_lengths ? "random lengths from their minimum" : "their minimum length");
    fork
      begin
        repeat (pixel_reset_length() - 1) @(negedge clk_pix);
        fork
          send_line(normal_line(1));
          begin
            @(negedge clk_pix);
            rst_pix_n = 1;
            checking = 1;
          end
        join
      end
      begin
        repeat (register_reset_length()) @(negedge clk_reg);
        register_reset_release();
        access_after_register_reset(0, ADDR_ID, 0, value);
        if (value !== (32'hDDE0_0000 | LANES))
          fail($sformatf("ID reads %h after the first resets", value));
      end
    join

    // which domain left reset first decides PIX_RESET, so clear it before any check
    clear_status(32'h8000);
  endtask

  // The active set must be the one before the trial or one that the trial applied, and the
  // outputs must have told which
  task automatic check_trial_set(input settings_t previous, input string what);
    string outcome;
    if (board.candidates.size() != 1) begin
      fail($sformatf("%s: the outputs leave %0d sets open", what, board.candidates.size()));
      return;
    end
    outcome = "";
    if (board.candidates[0].active == previous) outcome = "old set";
    foreach (applied_sets[i])
      if (outcome == "" && board.candidates[0].active == applied_sets[i])
        outcome = $sformatf("applied set %0d of %0d", i + 1, applied_sets.size());
    if (outcome == "")
      fail($sformatf("%s: the active set is neither the old one nor an applied one", what));
    $display("  %s: %s", what, outcome);
  endtask

  task automatic expect_pixel_reset_seen();
    logic [31:0] value;
    wait_ps(now_ps() + SNAPSHOT_LAG_PS);
    read_status(value);
    if (!value[15]) fail($sformatf("STATUS.PIX_RESET clear after a minimum rst_pix_n (%h)", value));
    clear_status(32'h8000);
  endtask

  localparam real SETTINGS_TRANSFER_NS = 263.0;

  task automatic test_reset_cuts();
    logic [31:0] value, unused;
    longint ack_ps, unused_ps, cut_slot_ps;
    int settings_trials;
    watchdog_ns = 2_000_000;
    scene_waves(600.0);
    scene_shift(0, 0.4, -0.3, 0.0, 0.0);
    scene_shift(1, -0.35, 0.45, 0.0, 0.0);
    defect_rate = 20;
    defect_size = 200;
    program_working_set(128, 6);
    send_lines(1, 0);
    send_lines(3, 1);
    read_drift_now();
    check_status_now();

    $display("reset_cuts: rst_pix_n alone at beat 100, register port busy");
    fork
      send_lines(3, 1);
      begin
        wait_position(ref_line, 100);
        fork
          pixel_reset(pixel_reset_length());
          begin
            check_register(ADDR_THRESH);
            read_drift_now();
          end
        join
        check_register(ADDR_GAIN);
        expect_pixel_reset_seen();
      end
    join
    program_working_set(128, 6);
    send_lines(3, 1);

    $display("reset_cuts: rst_pix_n alone in the blanking, start-of-line in the first cycle after");
    fork
      pixel_reset_before_lines(4);
      begin
        wait_ps(now_ps() + 400_000);
        program_working_set(128, 6);
      end
    join
    require(board.candidates[0].primed, "no primed line after the hidden start-of-line");
    expect_pixel_reset_seen();

    $display("reset_cuts: rst_reg_n alone at beat 60, read in the first cycle after");
    fork
      send_lines(2, 1);
      begin
        wait_position(ref_line, 60);
        @(negedge clk_reg);
        register_reset_assert();
        repeat (register_reset_length()) @(negedge clk_reg);
        register_reset_release();
        access_after_register_reset(0, ADDR_THRESH, 0, value);
        if (value !== 32'h0100_0100) fail($sformatf("THRESH %h after rst_reg_n", value));
        for (int a = 0; a < 20; a++) check_register(a[7:0]);
      end
    join
    check_status_now();

    $display("reset_cuts: both resets at beat 200, write in the first cycle after");
    program_working_set(128, 6);
    send_lines(2, 1);
    fork
      send_lines(4, 1);
      begin
        wait_position(ref_line, 200);
        @(negedge clk_reg);
        fork
          pixel_reset(pixel_reset_length());
          begin
            register_reset_assert();
            repeat (register_reset_length()) @(negedge clk_reg);
            register_reset_release();
            access_after_register_reset(1, ADDR_THRESH, thresh_word(150, 160), unused);
            check_register(ADDR_THRESH);
          end
        join
        clear_status(32'h8000);
        program_working_set(128, 6);
      end
    join
    read_drift_now();
    check_status_now();

    // rst_reg_n falls `offset` cycles after a falling clk_reg edge and the request rises one
    // cycle after it, so offset 0 lets the synchronized reset meet the acknowledging edge and
    // offset 1 the edge that starts the transfer.
    $display("reset_cuts: rst_reg_n at each clk_reg edge of a settings transfer");
    for (int trial = 0; trial < 23; trial++) begin
      settings_t previous;
      bit twice;
      int offset;
      twice = (trial >= 9);
      offset = twice ? trial - 9 : trial;
      previous = board.candidates[0].active;
      program_trial_set(trial + 1);
      applied_sets.delete();
      fork
        send_lines(2, 1);
        begin
          wait_position(ref_line, 30);
          @(negedge clk_reg);
          fork
            begin
              @(negedge clk_reg);
              reg_access(1, ADDR_CTRL, 32'h3, unused, ack_ps, 1, 1, 1);
              if (twice) begin
                reg_store(ADDR_THRESH, thresh_word(70 + 11 * trial, 230 - 7 * trial));
                apply(0);
              end
            end
            begin
              repeat (offset) @(negedge clk_reg);
              register_reset_assert();
              repeat (register_reset_length()) @(negedge clk_reg);
              register_reset_release();

              // at offset 0 the read waits behind the apply that the release serves again
              if (twice || offset == 0) reg_access(0, ADDR_STATUS, 0, value, unused_ps, 1);
              else access_after_register_reset(0, ADDR_STATUS, 0, value);

              // nothing is pending after the reset but an apply served after it
              if (!twice)
                for (int read = 0; read < 3; read++) begin
                  if (value[1:0] != {2{ack_ps > board.reg_reset_release_ps}})
                    fail($sformatf("STATUS %h after rst_reg_n met an apply at offset %0d", value,
                                   offset));
                  reg_read(ADDR_STATUS, value, unused_ps);
                end
            end
          join
        end
      join
      check_trial_set(previous, $sformatf("rst_reg_n trial %0d, %0s, offset %0d", trial,
                                        twice ? "two applies" : "one apply", offset));
      read_drift_now();
      check_status_now();
    end

    // The pixel side of the transfer ends within about 230 ns of the request at each of the
    // three pixel periods, and the sweep runs 263 ns, which is 41 edges at 6.430 ns.
    settings_trials = int'($ceil(SETTINGS_TRANSFER_NS / pix_period));
    $display("reset_cuts: rst_pix_n at each clk_pix edge of a settings transfer, %0d trials",
             settings_trials);
    for (int trial = 0; trial < settings_trials; trial++) begin
      program_trial_set(trial + 40);
      applied_sets.delete();
      fork
        send_lines(4, 1);
        begin
          wait_position(ref_line, 30);
          @(negedge clk_reg);
          fork
            begin
              @(negedge clk_reg);
              reg_access(1, ADDR_CTRL, 32'h3, unused, ack_ps, 1, 1, 1);
            end
            begin
              @(negedge clk_reg);
              repeat (trial) @(negedge clk_pix);
              pixel_reset(pixel_reset_length());
            end
          join
        end
      join
      check_trial_set(default_settings(), $sformatf("rst_pix_n trial %0d, %0d ps after the apply",
                                                    trial, board.candidates[0].reset_assert_ps -
                                                    last_apply_ack_ps));
      expect_pixel_reset_seen();
      read_drift_now();
    end

    // The synchronized reset takes effect after edge S - 1 to S + 6 of slot S, so it cancels the
    // slot or cuts the weight table, the distribution or the lane weight registers. The lanes
    // must then take zero offsets at the next slot.
    $display("reset_cuts: rst_pix_n at each edge from the slot to the lane weight load");
    for (int trial = 0; trial < 8; trial++) begin
      program_set(thresh_word(110, 130), 0, 0, 0, 32'hF);
      apply(0);
      send_lines(2, 1);
      load_offsets(0.3 + 0.08 * trial, -0.6 + 0.1 * trial, -0.5 + 0.07 * trial,
                   0.55 - 0.09 * trial);
      send_lines(1, 1);
      fork
        send_lines(2, 1);
        begin
          wait_position(ref_line, 30);
          load_offsets(-0.7 + 0.1 * trial, 0.6 - 0.05 * trial, 0.65 - 0.1 * trial,
                       -0.45 + 0.06 * trial);
          wait_position(ref_line, 257);
          cut_slot_ps = slot_ps;
          wait_pixel_ps(cut_slot_ps + longint'((trial - 4) * pix_period * 1000.0));
          pixel_reset(pixel_reset_length());
        end
      join
      $display("  trial %0d: first edge in reset %0d edges after the slot", trial,
               longint'(real'(board.candidates[0].reset_assert_ps - cut_slot_ps) /
                        (pix_period * 1000.0)));
      expect_pixel_reset_seen();
      read_drift_now();
    end
    program_set(thresh_word(110, 130), 0, 0, 0, 32'hF);
    apply(0);
    send_lines(3, 1);
    drain();
    read_drift_now();
    expect_errors_clean();
  endtask

  // Short run at the bench's lane count

  // Outputs at columns 0, 1, 254 and 255 of every lane under one seam mask
  task automatic expect_seam_columns(input logic [3:0] mask);
    for (int k = 0; k < LANES; k++) begin
      $display("  mask %h lane %0d: nonzero at columns 0, 1, 254, 255: %0d %0d %0d %0d of %0d",
               mask, k, seam_nonzero[k][0], seam_nonzero[k][1], seam_nonzero[k][2],
               seam_nonzero[k][3], seam_outputs[k][0]);
      for (int i = 0; i < 4; i++) begin
        if (seam_outputs[k][i] == 0) fail($sformatf("lane %0d: no output at seam column %0d", k, i));
        if (mask[i] && seam_nonzero[k][i] != 0)
          fail($sformatf("mask %h: lane %0d shows a difference at masked column %0d", mask, k, i));
        if (!mask[i] && seam_nonzero[k][i] == 0)
          fail($sformatf("mask %h: lane %0d shows no difference at open column %0d", mask, k, i));
      end
    end
  endtask

  task automatic test_lanes();
    logic [31:0] value, count_before;
    logic [3:0] masks[4];
    longint ack_ps;
    int lines_before;
    masks = '{4'h0, 4'hF, 4'h9, 4'h6};

    $display("lanes: %0d lanes, register map", LANES);
    for (int a = 0; a < 256; a++) check_register(a[7:0]);

    $display("lanes: 32 lines with drift");
    scene_waves(600.0);
    scene_shift(0, 0.35, -0.25, 0.004, -0.003);
    scene_shift(1, -0.3, 0.2, -0.003, 0.004);
    defect_rate = 300;
    defect_size = 260;
    program_set(thresh_word(120, 140), tracker_gain(0.35, 0), 0, 0, 32'hF);
    apply(1);
    reg_read(ADDR_DRIFT_COUNT, count_before, ack_ps);
    lines_before = snapshot_lines;
    fork
      begin
        send_lines(1, 0);
        send_lines(31, 1);
      end
      for (int n = 4; n < 32; n += 4) begin
        wait_position(n, 80);
        read_drift_now();
      end
    join
    drain();
    expect_count_of_lines(count_before, lines_before);
    for (int r = 0; r < 2; r++)
      expect_drift_near(r, shift_x[r] + drift_x[r] * ref_line, shift_y[r] + drift_y[r] * ref_line,
                        0.1);
    require(latency_max >= 0, "no output seen");
    $display("lanes: latency %0d to %0d cycles, limit %0d", latency_min, latency_max, LATENCY_LIMIT);
    if (latency_min != latency_max) fail("latency varies");
    if (latency_max != LATENCY) fail($sformatf("latency %0d, specified %0d", latency_max, LATENCY));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d, limit %0d", latency_max, LATENCY_LIMIT));

    $display("lanes: seam mask at every tap seam");
    scene_kind = SCENE_SEAMS;
    defect_rate = 0;
    foreach (masks[m]) begin
      program_set(thresh_word(256, 256), 0, 0, 0, {28'h0, masks[m]});
      apply(0);
      send_lines(2, 1);
      clear_seam_counts();
      for (int s = 0; s < 2; s++) begin
        real x;
        x = s ? -0.5 : 0.5;
        for (int r = 0; r < 2; r++) scene_shift(r, x, 0.0, 0.0, 0.0);
        edge_combination(x, 0.0);
      end
      expect_seam_columns(masks[m]);
    end

    $display("lanes: both resets at their minimum, alone and together");
    scene_waves(600.0);
    scene_shift(0, 0.2, 0.1, 0.0, 0.0);
    scene_shift(1, -0.1, -0.2, 0.0, 0.0);
    program_working_set(128, 6);
    send_lines(2, 1);
    fork
      send_lines(3, 1);
      begin
        wait_position(ref_line, 100);
        pixel_reset(pixel_reset_minimum());
      end
    join
    expect_pixel_reset_seen();
    program_working_set(128, 6);
    fork
      send_lines(2, 1);
      begin
        wait_position(ref_line, 60);
        @(negedge clk_reg);
        register_reset_assert();
        repeat (REGISTER_RESET_CYCLES) @(negedge clk_reg);
        register_reset_release();
        access_after_register_reset(0, ADDR_ID, 0, value);
        if (value !== (32'hDDE0_0000 | LANES)) fail($sformatf("ID reads %h after rst_reg_n", value));
      end
    join
    fork
      send_lines(3, 1);
      begin
        wait_position(ref_line, 200);
        @(negedge clk_reg);
        fork
          pixel_reset(pixel_reset_minimum());
          begin
            register_reset_assert();
            repeat (REGISTER_RESET_CYCLES) @(negedge clk_reg);
            register_reset_release();
            access_after_register_reset(0, ADDR_ID, 0, value);
            if (value !== (32'hDDE0_0000 | LANES))
              fail($sformatf("ID reads %h after both resets", value));
          end
        join
      end
    join
    clear_status(32'h8000);
    program_working_set(128, 6);
    send_lines(3, 1);
    drain();
    read_drift_now();
    expect_errors_clean();
  endtask

  // Each reset one cycle short of its minimum, which the reset monitor must fail
  task automatic test_short_resets();
    idle_cycles(20);
    pixel_reset(pixel_reset_minimum() - 1);
    idle_cycles(20);
    register_reset(REGISTER_RESET_CYCLES - 1);
    idle_cycles(20);
  endtask

  // A test that follows another in the same run starts from the state that it left
  task automatic run_test(input string name, input bit first = 1);
    if (first && name == "reset_cuts") start_minimum();
    else if (first) start_bench();
    $display("run %s, seed %0d, clk_pix %0.3f ns", name, seed, pix_period);
    case (name)
      "workload": test_workload();
      "drift": test_drift();
      "regs": test_regs();
      "apply": test_apply();
      "resets": test_resets();
      "cdc_apply": test_cdc_apply();
      "cdc_drift": test_cdc_drift();
      "drift_read": test_drift_read();
      "errors": test_errors();
      "edges": test_edges();
      "clamps": test_clamps();
      "reset_cuts": test_reset_cuts();
      "lanes": test_lanes();
      "short_resets": test_short_resets();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
