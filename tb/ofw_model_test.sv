// Self-test of the reference model

module ofw_model_test;
  import ofw_model_pkg::*;

  int errors = 0;
  int checks = 0;
  bit [31:0] rng = 32'h1234_5678;

  function automatic int next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return int'(rng & 32'h7FFF_FFFF);
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("MODEL FAIL %s", what);
    end
  endfunction

  // Pixel of a fixed random world, for shifted frames without edge effects
  function automatic bit [7:0] world(int x, int y, int seed);
    bit [31:0] h = 32'(x * 73856093) ^ 32'(y * 19349663) ^ 32'(seed * 83492791);
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    return h[7:0];
  endfunction

  frame_t cur;
  frame_t reference;
  ofw_search engine = new;

  // Search by sorting every candidate, written apart from ofw_search
  function automatic vector_t brute_force(int bx, int by, int num_dx);
    int keys[$];
    int dxs[$];
    int dys[$];
    int best = -1;
    vector_t v;
    for (int dy = -4; dy <= 3; dy++) begin
      for (int dx = -num_dx / 2; dx < num_dx / 2; dx++) begin
        int sad = 0;
        if (8 * bx + dx < 0 || 8 * bx + dx + 7 > 127 || 8 * by + dy < 0 || 8 * by + dy + 7 > 95) continue;
        for (int j = 0; j < 8; j++)
          for (int i = 0; i < 8; i++)
            sad += abs_int(engine.cur_pixels[8 * by + j][8 * bx + i] - engine.reference_pixels[8 * by + j + dy][8 * bx + i + dx]);
        // packed key: SAD, then |dx|+|dy|, then dy, then dx
        keys.push_back(sad * 4096 + (abs_int(dx) + abs_int(dy)) * 256 + (dy + 8) * 16 + (dx + 10));
        dxs.push_back(dx);
        dys.push_back(dy);
      end
    end
    foreach (keys[n])
      if (best < 0 || keys[n] < keys[best]) best = n;
    v = '0;
    v.bx = 4'(bx);
    v.by = 4'(by);
    v.dx = 5'(dxs[best]);
    v.dy = 3'(dys[best]);
    v.sad = 14'(keys[best] / 4096);
    return v;
  endfunction

  task automatic shifted_frames(int mx, int my, int seed);
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++) begin
        reference[y][8 * x +: 8] = world(x, y, seed);
        cur[y][8 * x +: 8] = world(x - mx, y - my, seed);
      end
  endtask

  // Known motion

  task automatic test_shift(int num_dx);
    ofw_frame_result result = new;
    engine.num_dx = num_dx;
    for (int trial = 0; trial < 12; trial++) begin
      int mx = (next_random() % num_dx) - num_dx / 2 + 1;
      int my = (next_random() % 8) - 3;
      if (trial == 0) begin mx = 3; my = 0; end
      if (trial == 1) begin mx = -num_dx / 2 + 1; my = -3; end
      if (trial == 2) begin mx = num_dx / 2; my = 4; end
      shifted_frames(mx, my, trial + 100 * num_dx);
      engine.cur = cur;
      engine.reference = reference;
      result.search(engine);
      for (int by = 0; by < BLOCKS_Y; by++) begin
        for (int bx = 0; bx < BLOCKS_X; bx++) begin
          vector_t v = result.vectors[by * BLOCKS_X + bx];
          check(candidate_inside(bx, by, v.dx, v.dy),
                $sformatf("NUM_DX %0d block (%0d,%0d) result outside the frame", num_dx, bx, by));
          if (candidate_inside(bx, by, -mx, -my))
            check(int'(v.dx) == -mx && int'(v.dy) == -my && v.sad == 0,
                  $sformatf("NUM_DX %0d motion (%0d,%0d): block (%0d,%0d) gave %s", num_dx, mx, my, bx, by,
                            vector_text(v)));
        end
      end
    end
  endtask

  // Tie-break against the sorting search

  task automatic test_ties(int num_dx);
    engine.num_dx = num_dx;
    for (int trial = 0; trial < 6; trial++) begin
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++) begin
          cur[y][8 * x +: 8] = 8'(next_random() % (trial < 3 ? 2 : 3));
          reference[y][8 * x +: 8] = 8'(next_random() % (trial < 3 ? 2 : 3));
          if (trial == 5) begin cur[y][8 * x +: 8] = 8'd77; reference[y][8 * x +: 8] = 8'd77; end
        end
      engine.cur = cur;
      engine.reference = reference;
      engine.load();
      for (int by = 0; by < BLOCKS_Y; by++)
        for (int bx = 0; bx < BLOCKS_X; bx++) begin
          vector_t fast = engine.block(bx, by);
          vector_t slow = brute_force(bx, by, num_dx);
          check(fast == slow, $sformatf("NUM_DX %0d tie trial %0d block (%0d,%0d): %s against %s", num_dx, trial,
                                        bx, by, vector_text(fast), vector_text(slow)));
          if (trial == 5)
            check(fast.dx == 0 && fast.dy == 0 && fast.sad == 0, "flat frame must give the zero vector");
        end
    end

    // the specification's example: (0,-1) wins over (-1,0) and (1,0)
    check(better(5, 0, -1, 5, -1, 0) && better(5, 0, -1, 5, 1, 0), "tie example (0,-1)");
    check(better(5, -1, 0, 5, 1, 0), "equal cost and dy go to the lower dx");
    check(better(5, 0, -2, 5, 1, -1), "equal cost goes to the lower dy");
    check(better(5, 3, 3, 6, 0, 0), "lower SAD wins over cost");
  endtask

  // Edge exclusion

  task automatic test_edges();
    // content enters from every side, true offsets lie outside the frame
    engine.num_dx = NUM_DX;
    shifted_frames(5, 3, 7);
    engine.cur = cur;
    engine.reference = reference;
    engine.load();
    for (int bx = 0; bx < BLOCKS_X; bx++) begin
      vector_t top = engine.block(bx, 0);
      check(int'(top.dy) >= 0, $sformatf("block (%0d,0) dy %0d reaches above the frame", bx, int'(top.dy)));
    end
    for (int by = 0; by < BLOCKS_Y; by++) begin
      vector_t left = engine.block(0, by);
      check(int'(left.dx) >= 0, $sformatf("block (0,%0d) dx %0d reaches left of the frame", by, int'(left.dx)));
    end
    shifted_frames(-6, -4, 8);
    engine.cur = cur;
    engine.reference = reference;
    engine.load();
    for (int bx = 0; bx < BLOCKS_X; bx++) begin
      vector_t bottom = engine.block(bx, 11);
      check(int'(bottom.dy) <= 0, $sformatf("block (%0d,11) dy %0d reaches below the frame", bx, int'(bottom.dy)));
    end
    for (int by = 0; by < BLOCKS_Y; by++) begin
      vector_t right = engine.block(15, by);
      check(int'(right.dx) <= 0, $sformatf("block (15,%0d) dx %0d reaches right of the frame", by, int'(right.dx)));
    end
  endtask

  // Vote

  task automatic test_vote();
    ofw_frame_result result = new;
    config_t cfg = reset_config();
    foreach (result.vectors[n]) begin
      result.vectors[n] = '0;
      result.vectors[n].bx = 4'(n % 16);
      result.vectors[n].by = 4'(n / 16);
      result.vectors[n].dx = 5'(-5);
      result.vectors[n].sad = 14'd100;
    end
    // corner (0,0) with one agreeing neighbour, (15,11) with none
    result.vectors[0].dx = 5'(-3);
    result.vectors[1].dx = 5'(-2);
    result.vectors[191].dx = 5'(2);
    result.vectors[191].dy = 3'(1);
    check(result.agree_count(0, 0) == 1, "corner has one agreeing neighbour");
    check(result.agree_count(15, 11) == 0, "corner with a distant vector has none");
    check(result.agree_count(7, 5) == 8, "inside block has eight");
    check(result.agree_count(7, 0) == 5, "edge block has five");
    check(result.agree_count(15, 10) == 4, "block beside the odd corner has four");
    cfg.min_agree = 2;
    result = result.voted(cfg);
    check(!result.vectors[0].moving && !result.vectors[1].moving && result.vectors[2].moving, "MIN_AGREE 2 at the corner");
    cfg.sad_threshold = 100;
    result = result.voted(cfg);
    check(!result.vectors[40].moving, "SAD equal to the threshold is not below it");
    cfg.sad_threshold = 101;
    cfg.min_agree = 0;
    result = result.voted(cfg);
    check(result.vectors[191].moving, "MIN_AGREE 0 needs no neighbour");
    cfg.min_agree = 9;
    result = result.voted(cfg);
    check(result.moving_count(5) == 0, "MIN_AGREE above eight never moves");
  endtask

  // Rules

  task automatic test_rules();
    ofw_frame_result result = new;
    config_t cfg = reset_config();
    record_list_t records;

    // crossing table
    check(crossed(DIR_POS_X, 8, 8, 0, -2, 0), "+x: bx = L, dx = -2 crosses");
    check(!crossed(DIR_POS_X, 8, 7, 0, -2, 0), "+x: bx = L-1 has not reached the line");
    check(!crossed(DIR_POS_X, 8, 8, 0, 2, 0), "+x: content moving left does not cross");
    check(!crossed(DIR_POS_X, 8, 9, 0, -8, 0), "+x: dx = -8 one column further does not cross");
    check(crossed(DIR_NEG_X, 8, 7, 0, 1, 0) && !crossed(DIR_NEG_X, 8, 8, 0, 1, 0), "-x: bx = L-1, dx >= 1");
    check(crossed(DIR_POS_Y, 6, 0, 6, 0, -1) && !crossed(DIR_POS_Y, 6, 0, 5, 0, -1), "+y: by = L, dy <= -1");
    check(crossed(DIR_NEG_Y, 6, 0, 5, 0, 3) && !crossed(DIR_NEG_Y, 6, 0, 6, 0, 3), "-y: by = L-1, dy >= 1");
    check(!crossed(DIR_NEG_X, 0, 0, 0, 5, 0), "-x at line 0 has no block before it");
    for (int dx = -8; dx <= 7; dx++)
      for (int bx = 0; bx < 16; bx++)
        for (int line = 0; line < 16; line++) begin
          check(crossed(DIR_POS_X, line, bx, 0, dx, 0) == (bx == line && dx <= -1), "+x table column");
          check(crossed(DIR_NEG_X, line, bx, 0, dx, 0) == (bx == line - 1 && dx >= 1), "-x table column");
        end

    // the specification's example: content at 62..69 moves to 64..71
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++) begin
        reference[y][8 * x +: 8] = world(x, y, 1);
        cur[y][8 * x +: 8] = world(x, y, 1);
      end
    for (int y = 32; y < 56; y++)
      for (int x = 54; x < 70; x++) begin
        reference[y][8 * x +: 8] = world(x - 54, y, 2);
        cur[y][8 * (x + 2) +: 8] = world(x - 54, y, 2);
      end
    engine.cur = cur;
    engine.reference = reference;
    result.search(engine);
    check(int'(result.vectors[5 * 16 + 8].dx) == -2, "block (8,5) finds dx = -2");
    check(int'(result.vectors[5 * 16 + 7].dx) == -2, "block (7,5) finds dx = -2");
    result = result.voted(cfg);
    cfg.rules[0] = make_rule(DIR_POS_X, 8, 0, 11, 1);
    cfg.rules[1] = make_rule(DIR_POS_X, 7, 0, 11, 1);
    cfg.rules[2] = make_rule(DIR_NEG_X, 8, 0, 11, 1);
    cfg.rules[3] = make_rule(DIR_POS_X, 8, 5, 5, 2);
    records = result.records(cfg, 9);
    check(result.rule_count(cfg.rules[0]) == 3, "+x line 8 counts column 8 only");
    check(result.rule_count(cfg.rules[2]) == 0, "-x line 8 counts nothing");
    check(records.size() == 2 && records[0].rule == 0 && records[0].count == 3 && records[0].frame == 9 &&
          records[1].rule == 1, "records in rule order, MIN_COUNT above the span count does not fire");
    cfg.rules[0].span_lo = 6;
    cfg.rules[0].span_hi = 5;
    check(result.rule_count(cfg.rules[0]) == 0, "empty span counts nothing");
    cfg.rules[0] = make_rule(DIR_POS_X, 8, 0, 11, 0);
    records = result.records(cfg, 9);
    check(records.size() == 2 && records[0].count == 3, "MIN_COUNT 0 acts as 1");
    cfg.rules[0].en = 0;
    cfg.rules[1].en = 0;
    records = result.records(cfg, 9);
    check(records.size() == 0, "disabled rules never fire");
  endtask

  // Intake

  task automatic put_frame(ofw_intake_model intake, int first, int last, bit sof, int value);
    for (int b = first; b <= last; b++) intake.put(sof && b == first, {8{8'(value + b)}});
  endtask

  task automatic test_intake();
    ofw_intake_model intake = new;
    put_frame(intake, 0, 99, 0, 1);
    check(!intake.in_frame() && intake.discarded_beats == 100, "beats before pix_sof are discarded");
    put_frame(intake, 0, BEATS - 1, 1, 2);
    check(intake.completed && !intake.completed_searched && intake.completed_number == 0,
          "first frame after reset is frame 0 and only becomes the reference");
    put_frame(intake, 0, BEATS - 1, 1, 3);
    check(intake.completed && intake.completed_searched && intake.completed_number == 1, "frame 1 is searched");
    check(intake.reference[0][64 +: 8] == 8'(2 + 1), "reference is the predecessor");
    put_frame(intake, 0, 700, 1, 4);
    put_frame(intake, 0, BEATS - 1, 1, 5);
    check(intake.completed && !intake.completed_searched && intake.completed_number == 2 &&
          intake.dropped_frames == 1, "early pix_sof drops the partial frame, the new one is not searched");
    put_frame(intake, 0, BEATS - 1, 1, 6);
    check(intake.completed_searched && intake.completed_number == 3, "searching resumes after a drop");
    put_frame(intake, 0, 20, 0, 7);
    put_frame(intake, 0, BEATS - 1, 1, 8);
    check(!intake.completed_searched && intake.completed_number == 4, "beats past 1,536 clear reference-valid");
    put_frame(intake, 0, BEATS - 1, 1, 9);
    check(intake.completed_searched, "the frame after that is searched");
    intake.reset();
    put_frame(intake, 0, BEATS - 1, 1, 10);
    check(!intake.completed_searched && intake.completed_number == 0, "core reset restarts numbers at 0");
    for (int n = 1; n < 300; n++) put_frame(intake, 0, BEATS - 1, 1, n);
    check(intake.completed_number == 299 % 256, "frame numbers wrap at 256");
  endtask

  // Log, wake and registers

  task automatic test_log_and_wake();
    ofw_log_model log = new;
    ofw_wake_model wake = new;
    record_list_t records;
    record_t r;
    for (int n = 0; n < 12; n++) begin
      r.frame = 8'(n);
      r.rule = 2'(n % 4);
      r.count = 8'(n + 1);
      records.push_back(r);
      log.arrive(r);
    end
    wake.fire(records);
    check(log.status_word() == 32'h000C_0408, "overflow: LEVEL 8, DROPPED 4, RECEIVED 12");
    check(log.read_data() == 32'h8000_0001, "oldest record first");
    check(!wake.clear(11) && wake.rules == 4'hF, "clear with an old count is ignored");
    check(wake.clear(12) && wake.rules == 0, "clear with the produced count acts");
    for (int n = 0; n < 7; n++) void'(log.read_data());
    check(log.read_data() == 0 && log.status_word() == 32'h000C_0400, "empty read returns zero");

    check(ofw_register_model::access_error(12'h004, 3'd1, 0), "half-word read is an error");
    check(ofw_register_model::access_error(12'h006, 3'd2, 1), "unaligned write is an error");
    check(ofw_register_model::access_error(12'h030, 3'd2, 0), "0x030 is unmapped");
    check(ofw_register_model::access_error(12'h000, 3'd2, 1), "ID is read-only");
    check(ofw_register_model::access_error(12'h02C, 3'd2, 1), "LOG_STATUS is read-only");
    check(!ofw_register_model::access_error(12'h024, 3'd2, 0), "WAKE_CLEAR reads as 0");
    check(!ofw_register_model::access_error(12'h01C, 3'd2, 1), "RULE3 is writable");
  endtask

  initial begin
    test_shift(12);
    test_shift(16);
    test_shift(20);
    test_ties(12);
    test_ties(16);
    test_ties(20);
    test_edges();
    test_vote();
    test_rules();
    test_intake();
    test_log_and_wake();
    $display("model self-test: %0d checks, %0d failed", checks, errors);
    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
    $finish;
  end

endmodule
