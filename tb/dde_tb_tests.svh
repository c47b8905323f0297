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
    pixel_reset(6);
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
        repeat (20) @(negedge clk_pix);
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
        pixel_reset(4);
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
        repeat (4) @(negedge clk_reg);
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
          pixel_reset(4);
          register_reset(4);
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
              repeat (4) @(negedge clk_reg);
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
              pixel_reset(4);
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

  task automatic test_cdc_drift();
    logic [31:0] value;
    longint ack_ps;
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
          repeat (4) @(negedge clk_reg);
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

    $display("cdc: rst_pix_n in each cycle of a drift transfer");
    for (int trial = 0; trial < 20; trial++) begin
      fork
        send_lines(4, 1);
        begin
          wait_position(ref_line, 257);
          wait_pixel_ps(slot_ps + longint'((trial - 2) * 3 * pix_period * 1000.0));
          pixel_reset(4);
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

  // Stream errors

  // Release rst_pix_n so that the first beat the block takes is `beat` of the next line
  task automatic release_at(input int beat);
    $display("errors: rst_pix_n released for beat %0d", beat);
    @(negedge clk_pix);
    rst_pix_n = 0;
    idle_cycles(8);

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

    // DR-3 release points
    release_at(0);
    release_at(1);
    release_at(100);
    release_at(255);
    release_at(256 + 10);
    expect_errors_clean();

    // a whole scan: reference-only first line, test one line behind
    $display("errors: scan with a reference-only first line");
    pixel_reset(6);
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

  task automatic run_test(input string name);
    start_bench();
    $display("run %s, seed %0d, clk_pix %0.3f ns", name, seed, pix_period);
    case (name)
      "workload": test_workload();
      "drift": test_drift();
      "regs": test_regs();
      "apply": test_apply();
      "resets": test_resets();
      "cdc_apply": test_cdc_apply();
      "cdc_drift": test_cdc_drift();
      "errors": test_errors();
      "edges": test_edges();
      "clamps": test_clamps();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
