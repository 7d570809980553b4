// Self-checking testbench of ofw_top
`timescale 1ns / 1ps

module ofw_tb;
  import ofw_model_pkg::*;
  import ofw_scene_pkg::*;
  import ofw_tb_pkg::*;

  localparam int SEARCH_DX = ofw_pkg::NUM_DX;

  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] BUSY = 2'd1;
  localparam bit [1:0] NONSEQ = 2'd2;
  localparam bit [1:0] SEQ = 2'd3;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic [63:0] pix_data = '0;
  logic pix_ready;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic wake_irq;
  logic [3:0] wake_rules;
  logic vec_valid;
  logic [3:0] vec_bx;
  logic [3:0] vec_by;
  logic [4:0] vec_dx;
  logic [2:0] vec_dy;
  logic [13:0] vec_sad;
  logic vec_moving;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ofw_top dut (.*);

  // Settings

  string test_name = "workload";
  int seed = 1;
  realtime core_period = 1.0;
  realtime fab_period = 4.0;
  realtime fab_offset = 1.37;
  realtime watchdog_ns = 100000.0;
  bit settings_read = 0;
  ofw_random rng;

  task automatic read_settings();
    real value;
    if (settings_read) return;
    settings_read = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed * 977 + test_name.len());
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    fab_offset = 0.21 + 0.37 * (seed % 10);

    // Runs that sweep the phase between the clocks use a fabric period 0.3%
    // off 4 ns, so the edges drift across the core cycle.
    if (test_name == "handshake_resets" || test_name == "random" || test_name == "both_resets")
      fab_period = 4.013;

    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "random": watchdog_ns = 30000.0;
      "handshake_resets": watchdog_ns = 200000.0;
      "wake": watchdog_ns = 320000.0;
      "clear_sweep": watchdog_ns = 200000.0;
      default: watchdog_ns = 60000.0;
    endcase
    if ($value$plusargs("watchdog_ns=%f", value)) watchdog_ns = value;
  endtask

  initial begin
    read_settings();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    read_settings();
    #(fab_offset);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // Results

  int errors = 0;
  string first_failure = "";
  bit finished = 0;

  function automatic void fail(string text);
    errors++;
    if (first_failure == "") first_failure = text;
    if (errors <= 40) $display("%0.3f ns MISMATCH %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches, first at: %s", errors, first_failure);
    $finish;
  endtask

  initial begin
    read_settings();
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns, %0d beats queued, %0d frames pending, %0d retired",
                   test_name, watchdog_ns, beats.size(), pending.size(), retired_frames));
    finish_bench();
  end

  // Models

  ofw_intake_model intake = new;
  ofw_search engine = new(SEARCH_DX);
  ofw_register_model regs = new;
  ofw_log_model log_model = new;
  ofw_wake_model wake_model = new;
  config_history history = new;

  // Clock edge safety

  // Asynchronous edges from the bench are kept 40 ps away from both clocks'
  // edges, so that no sampling race decides a result.
  function automatic bit near_clock_edge(realtime t);
    realtime core_phase = t - $floor(t / (core_period / 2.0)) * (core_period / 2.0);
    realtime fab_phase = (t - fab_offset) - $floor((t - fab_offset) / (fab_period / 2.0)) * (fab_period / 2.0);
    if (core_phase < 0.04 || core_phase > core_period / 2.0 - 0.04) return 1;
    if (fab_phase < 0.04 || fab_phase > fab_period / 2.0 - 0.04) return 1;
    return 0;
  endfunction

  task automatic wait_safe();
    while (near_clock_edge($realtime)) #0.013;
  endtask

  task automatic wait_ns(realtime t);
    if (t > 0) #(t);
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // Core side: stream, vectors, wake

  typedef struct packed {
    bit sof;
    bit [63:0] data;
  } beat_t;

  beat_t beats[$];
  int stream_generation = 0;
  int offered_generation = -1;
  bit offering = 0;
  int gap_percent = 0;
  int accepted_beats = 0;
  event frame_completed;

  expected_frame pending[$];
  expected_frame hold_frame;
  realtime hold_next_beat = -1;
  realtime last_retire_time = -1.0e9;
  int retired_frames = 0;
  int searched_frames = 0;
  int vectors_seen = 0;
  int high_sad_vectors = 0;
  int high_sad_moving = 0;
  realtime last_vector_time = 0;
  int last_vector_number = -1;
  realtime longest_interval = 0;
  int intervals = 0;
  event frame_retired;
  event vector_event;
  vector_t last_vector;
  int last_vector_frame = -1;
  int last_retired_number = -1;
  bit [3:0] last_fired = 0;
  record_list_t last_records;

  bit core_checks = 0;
  int core_reset_cycles = 0;
  bit core_rst_prev = 0;
  bit core_flushed = 0;
  int core_resets = 0;
  realtime core_fall_time = 0;
  realtime core_release_time = 0;

  // Directed expectations, by frame number
  record_list_t directed[int];
  bit directed_seen[int];

  // Wake state: every value the port may hold after the events so far
  bit [3:0] wake_options[$];
  bit [3:0] wake_before_clear[$];
  realtime last_clear_done = -1.0e9;
  realtime wake_check_due = -1;
  bit [3:0] wake_seen = 0;
  realtime wake_change_time[$];
  bit [3:0] wake_change_value[$];

  // Records between the core and the log
  flight_t in_flight[$];
  bit log_loose = 0;
  int loose_mode = 0;
  record_t loose_records[$];
  int loose_min_length = 0;
  int loose_base = 0;
  int loose_after = 0;
  localparam int LOOSE_PREFIX = 0;
  localparam int LOOSE_SUFFIX = 1;
  localparam int LOOSE_ANY = 2;

  realtime fab_release_time = 0;
  realtime last_config_event = 0;

  initial wake_options.push_back(4'h0);

  function automatic void add_wake_option(bit [3:0] value);
    foreach (wake_options[n])
      if (wake_options[n] == value) return;
    wake_options.push_back(value);
  endfunction

  function automatic string options_text();
    string text = "";
    foreach (wake_options[n]) text = {text, $sformatf(" %h", wake_options[n])};
    return text;
  endfunction

  // Frame bookkeeping

  task automatic set_options(expected_frame f, realtime high);
    int silent_count = 0;
    config_list_t list = history.options(f.last_beat, high, 64.0 * core_period);
    f.options_set = 1;
    foreach (list[n]) begin
      f.options.push_back(list[n]);
      f.voted.push_back(f.raw.voted(list[n]));
      f.alive.push_back(1);
      if (!list[n].vec_en) silent_count++;
    end
    f.silent = silent_count == list.size();
    if (silent_count != 0 && !f.silent)
      fail($sformatf("bench schedule: VEC_EN of frame %0d is open", f.number));
  endtask

  function automatic bit same_records(record_t a[$], record_t b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[n])
      if (a[n] != b[n]) return 0;
    return 1;
  endfunction

  function automatic bit [3:0] record_bits(record_list_t records);
    bit [3:0] bits = 0;
    foreach (records[n]) bits[records[n].rule] = 1'b1;
    return bits;
  endfunction

  task automatic retire(expected_frame f, bit at_last_vector);
    int chosen = -1;
    record_list_t records;
    bit [3:0] bits;

    foreach (f.alive[n])
      if (f.alive[n] && chosen < 0) chosen = n;
    if (chosen < 0) chosen = 0;
    records = f.voted[chosen].records(f.options[chosen], f.number);
    foreach (f.alive[n]) begin
      record_list_t other;
      if (!f.alive[n] || n == chosen) continue;
      other = f.voted[n].records(f.options[n], f.number);
      if (!same_records(other, records))
        fail($sformatf("bench schedule: configuration of frame %0d is open and changes its records", f.number));
    end

    if (directed.exists(f.number) && !directed_seen.exists(f.number)) begin
      directed_seen[f.number] = 1;
      if (!same_records(records, directed[f.number])) begin
        string text = "";
        foreach (records[n]) text = {text, " [", record_text(records[n]), "]"};
        fail($sformatf("directed case of frame %0d: model gives%s, %0d records planned", f.number, text,
                       directed[f.number].size()));
      end
    end

    if (f == hold_frame) begin
      if (at_last_vector && hold_next_beat >= 0 && hold_next_beat < $realtime - 48.0 * core_period)
        fail($sformatf("a beat was accepted at %0.3f ns while frame %0d waited for the search of frame %0d",
                       hold_next_beat, (f.number + 1) % 256, f.number));
      hold_frame = null;
    end

    // wake
    bits = record_bits(records);
    if ($realtime - last_clear_done < 100.0)
      foreach (wake_before_clear[n]) add_wake_option(wake_before_clear[n]);
    foreach (wake_options[n]) wake_options[n] |= bits;
    for (int n = wake_options.size() - 1; n > 0; n--)
      for (int k = 0; k < n; k++)
        if (wake_options[k] == wake_options[n]) begin
          wake_options.delete(n);
          break;
        end
    wake_model.fire(records);
    wake_check_due = $realtime + 200.0;

    // records towards the log
    foreach (records[n]) begin
      if (!fab_rst_n || $realtime < fab_release_time + 16.0 * fab_period) begin
        open_log(LOOSE_SUFFIX);
        loose_records.push_back(records[n]);
        loose_min_length++;
      end else if (!core_rst_n) begin
        open_log(LOOSE_PREFIX);
        loose_records.push_back(records[n]);
      end else begin
        flight_t flight;
        flight.due = $realtime + 300.0;
        flight.record = records[n];
        in_flight.push_back(flight);
      end
    end

    if (at_last_vector) begin
      if (last_vector_number >= 0 && f.number == (last_vector_number + 1) % 256) begin
        realtime interval = $realtime - last_vector_time;
        if (interval > longest_interval) longest_interval = interval;
        intervals++;
      end
      last_vector_time = $realtime;
      last_vector_number = f.number;
    end

    last_fired = bits;
    last_records = records;
    last_retired_number = f.number;
    last_retire_time = $realtime;
    retired_frames++;
    ->frame_retired;
  endtask

  task automatic take_vector(vector_t got);
    expected_frame f;
    vector_t expected;
    bit any_alive = 0;
    int n;

    forever begin
      if (pending.size() == 0) begin
        fail($sformatf("vec_valid with no searched frame pending: %s", vector_text(got)));
        return;
      end
      f = pending[0];
      // Block (0,0) is voted once block (1,1) is known, so its search
      // started at least 152 cycles before.
      if (!f.options_set) begin
        set_options(f, $realtime - 140.0 * core_period);
        f.first_vector = $realtime;
      end
      if (!f.silent) break;
      retire(f, 0);
      void'(pending.pop_front());
    end

    n = f.seen;
    expected = f.raw.vectors[n];
    if (got.bx != expected.bx || got.by != expected.by || got.dx != expected.dx || got.dy != expected.dy ||
        got.sad != expected.sad)
      fail($sformatf("frame %0d vector %0d: expected (%0d,%0d) dx %0d dy %0d sad %0d, got %s", f.number, n,
                     expected.bx, expected.by, int'(expected.dx), int'(expected.dy), expected.sad, vector_text(got)));
    foreach (f.alive[k]) begin
      if (f.alive[k] && f.voted[k].vectors[n].moving != got.moving) f.alive[k] = 0;
      if (f.alive[k]) any_alive = 1;
    end
    if (!any_alive) begin
      fail($sformatf("frame %0d block (%0d,%0d): moving %0d, the model gives %0d (threshold %0d, MIN_AGREE %0d)",
                     f.number, expected.bx, expected.by, got.moving, f.voted[0].vectors[n].moving,
                     f.options[0].sad_threshold, f.options[0].min_agree));
      foreach (f.alive[k]) f.alive[k] = f.voted[k].vectors[n].moving == got.moving || k == 0;
    end

    if (expected.sad >= 8192) high_sad_vectors++;
    if (expected.sad >= 8192 && got.moving) high_sad_moving++;
    last_vector = got;
    last_vector_frame = f.number;
    vectors_seen++;
    f.seen++;
    ->vector_event;
    if (f.seen == BLOCKS) begin
      retire(f, 1);
      void'(pending.pop_front());
    end
  endtask

  task automatic frame_complete();
    if (pending.size() > 0) begin
      hold_frame = pending[pending.size() - 1];
      hold_next_beat = -1;
    end
    if (intake.completed_searched) begin
      expected_frame f = new(intake.completed_number, $realtime);
      engine.cur = intake.current;
      engine.reference = intake.reference;
      f.raw.search(engine);
      pending.push_back(f);
      searched_frames++;
    end
    ->frame_completed;
  endtask

  task automatic open_log(int mode);
    if (!log_loose) begin
      log_loose = 1;
      loose_mode = mode;
      loose_base = log_model.entries.size();
      loose_after = 0;
      loose_records.delete();
      loose_min_length = 0;
    end else if (loose_mode != mode) begin
      loose_mode = LOOSE_ANY;
    end
  endtask

  // First core edge of a core reset
  task automatic core_flush();
    pending.delete();
    hold_frame = null;
    intake.reset();
    wake_model.reset();
    wake_options.delete();
    wake_options.push_back(4'h0);
    last_vector_number = -1;
    if (core_checks) core_resets++;
    if (drain_active) drain_spoiled = 1;
    if (in_flight.size() > 0) begin
      open_log(LOOSE_PREFIX);
      foreach (in_flight[n]) loose_records.push_back(in_flight[n].record);
      in_flight.delete();
    end
    if (!log_loose) log_model.received = 0;
  endtask

  task automatic check_wake_now(bit [3:0] value);
    bit known = 0;
    foreach (wake_options[n])
      if (wake_options[n] == value) known = 1;
    wake_checks++;
    if (!known) begin
      fail($sformatf("wake_rules %h, the model allows%s", value, options_text()));
    end else begin
      wake_options.delete();
      wake_options.push_back(value);
    end
  endtask

  task automatic drive_stream(bit accepted);
    if (accepted && offered_generation == stream_generation && beats.size() > 0) void'(beats.pop_front());
    if (offering && !accepted && offered_generation == stream_generation) return;
    if (beats.size() > 0 && !(gap_percent > 0 && rng.chance(gap_percent))) begin
      pix_valid <= 1'b1;
      pix_sof <= beats[0].sof;
      pix_data <= beats[0].data;
      offering = 1;
      offered_generation = stream_generation;
    end else begin
      pix_valid <= 1'b0;
      pix_sof <= rng.chance(10);
      pix_data <= {rng.next(), rng.next()};
      offering = 0;
    end
  endtask

  always @(posedge core_clk) begin
    bit accepted;
    vector_t got;
    bit [3:0] rules_now;

    accepted = pix_valid && pix_ready;
    got.bx = vec_bx;
    got.by = vec_by;
    got.dx = vec_dx;
    got.dy = vec_dy;
    got.sad = vec_sad;
    got.moving = vec_moving;
    rules_now = wake_rules;

    if (!core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles >= 5) core_checks = 1;
    end else begin
      core_reset_cycles = 0;
    end

    if (core_checks) begin
      if ($isunknown({pix_ready, wake_irq, wake_rules, vec_valid, vec_bx, vec_by, vec_dx, vec_dy, vec_sad,
                      vec_moving}))
        fail("a core output is unknown after reset");
      if (pix_ready && !core_rst_n && core_reset_cycles >= 3)
        fail("pix_ready high at the third core_clk edge after core_rst_n fell");
      if (core_rst_n && core_release_time > 0 && $realtime - core_release_time > 12.0 * core_period &&
          $realtime - core_release_time < 13.0 * core_period && !pix_ready)
        fail("pix_ready still low 12 cycles after core_rst_n rose");
      if (wake_irq != (wake_rules != 0)) fail($sformatf("wake_irq %0d with wake_rules %h", wake_irq, wake_rules));
      if (!vec_valid && {vec_bx, vec_by, vec_dx, vec_dy, vec_sad, vec_moving} != 0)
        fail("vec_ outputs not zero without vec_valid");
      if (vec_valid) begin
        if (!core_rst_prev) fail($sformatf("vec_valid during core reset: %s", vector_text(got)));
        else take_vector(got);
      end

      if (rules_now != wake_seen) begin
        if ((wake_seen & ~rules_now) != 0 && core_rst_n && core_rst_prev && $realtime - last_clear_done > 200.0)
          fail($sformatf("wake_rules fell from %h to %h without a clear", wake_seen, rules_now));
        wake_seen = rules_now;
        wake_change_time.push_back($realtime);
        wake_change_value.push_back(rules_now);
        if (wake_change_time.size() > 16) begin
          void'(wake_change_time.pop_front());
          void'(wake_change_value.pop_front());
        end
      end
      if (wake_check_due >= 0 && $realtime >= wake_check_due && core_rst_n) begin
        wake_check_due = -1;
        check_wake_now(rules_now);
      end
    end

    if (accepted) begin
      accepted_beats++;
      if (hold_frame != null && hold_next_beat < 0) hold_next_beat = $realtime;
      // beats taken after core_rst_n fell are lost with the intake's reset
      if (core_rst_n) begin
        intake.put(pix_sof, pix_data);
        if (intake.completed) frame_complete();
      end
    end

    if (!core_rst_n && !core_flushed) begin
      core_flush();
      core_flushed = 1;
    end
    if (core_rst_n) core_flushed = 0;

    // A search starts within 1,800 cycles of its frame or of the previous
    // frame's end, so a frame without VEC_EN is settled by then.
    if (pending.size() > 0) begin
      expected_frame f;
      realtime start;
      f = pending[0];
      start = f.last_beat > last_retire_time ? f.last_beat : last_retire_time;
      if ($realtime > start + 1800.0 * core_period && !f.options_set) begin
        set_options(f, $realtime);
        f.first_vector = $realtime;
      end
      if (f.options_set && f.silent && f.seen == 0) begin
        retire(f, 0);
        void'(pending.pop_front());
      end else if ($realtime > start + 3000.0 * core_period) begin
        fail($sformatf("frame %0d gave %0d of 192 vectors", f.number, f.seen));
        last_retire_time = $realtime;
        void'(pending.pop_front());
      end
    end

    drive_stream(accepted);
    core_rst_prev = core_rst_n;
  end

  // Fabric side: AHB-Lite master, a second slave, the log

  typedef struct {
    int id;
    bit [11:0] addr;
    bit write;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit [31:0] wdata;
    bit checked;
    bit expect_busy;
  } ahb_op_t;

  ahb_op_t ahb_queue[$];
  ahb_op_t reset_ops[$];
  int ahb_next_id = 0;
  bit [31:0] ahb_data[int];
  bit ahb_error[int];
  bit ahb_done[int];
  bit ahb_aborted[int];
  realtime ahb_done_time[int];

  int ahb_gap_percent = 0;
  int other_percent = 0;
  int idle_select_percent = 0;
  bit first_cycle_access = 0;
  bit drain_active = 0;
  bit drain_spoiled = 0;

  bit fabric_data_ours = 0;
  bit other_ready = 1;
  int other_waits = 0;
  // The interconnect holds ahb_hready high in reset and otherwise gives the
  // data phase's owner: this slave's hreadyout, or the other slave's ready.
  assign ahb_hready = !fab_rst_n || (fabric_data_ours ? ahb_hreadyout : other_ready);

  bit address_valid = 0;
  ahb_op_t address_op;
  bit data_valid = 0;
  ahb_op_t data_op;
  int data_waits = 0;
  bit last_wait_error = 0;
  bit idle_phase_ours = 0;
  realtime data_address_time = 0;
  bit fab_checks = 0;
  int fab_reset_cycles = 0;
  int fab_resets = 0;
  int clears_written = 0;
  int records_checked = 0;
  int wake_checks = 0;

  function automatic bit in_fab_release_window(realtime t);
    return t < fab_release_time + 8.0 * fab_period;
  endfunction

  task automatic drive_address(ahb_op_t op, bit follows);
    ahb_hsel <= op.select;
    ahb_haddr <= op.addr;
    ahb_htrans <= (follows && rng.chance(30)) ? SEQ : NONSEQ;
    ahb_hwrite <= op.write;
    ahb_hsize <= op.size;
  endtask

  task automatic drive_idle();
    ahb_htrans <= (fab_rst_n && rng.chance(20)) ? BUSY : IDLE;
    ahb_hsel <= fab_rst_n && rng.chance(idle_select_percent);
    ahb_haddr <= 12'(4 * rng.range(0, 11));
    ahb_hwrite <= rng.chance(50);
    ahb_hsize <= 3'd2;
  endtask

  task automatic check_status(bit [31:0] data, ahb_op_t op);
    bit matched = 0;
    realtime window_start = $realtime - 10.0 * fab_period;
    if (data[0] != (data[4:1] != 0)) fail($sformatf("STATUS %h: WAKE_IRQ does not follow WAKE_RULES", data));
    for (int n = 0; n < wake_change_time.size(); n++) begin
      realtime interval_end = n + 1 < wake_change_time.size() ? wake_change_time[n + 1] : $realtime;
      if (wake_change_value[n] == data[4:1] && interval_end >= window_start) matched = 1;
    end
    if (wake_change_time.size() == 0 && data[4:1] == 0) matched = 1;
    if (!matched && $realtime - core_fall_time > 200.0 && core_rst_n)
      fail($sformatf("STATUS wake bits %h match no recent wake_rules value (port %h)", data[4:1], wake_seen));
    if (op.expect_busy && !data[8]) fail("STATUS.CFG_BUSY low right after a configuration write");
    if (data[8] && $realtime - last_config_event > 150.0 * fab_period && $realtime - core_release_time > 600.0)
      fail("STATUS.CFG_BUSY still high long after the last configuration write");
    if ((data & ~32'h0000_011F) != 0) fail($sformatf("STATUS %h sets unlisted bits", data));
  endtask

  task automatic wake_clear_written();
    bit certain = !log_loose && in_flight.size() == 0 && $realtime - last_retire_time > 300.0;
    wake_before_clear = wake_options;
    clears_written++;
    if (certain) begin
      if (wake_model.clear(log_model.received)) begin
        wake_options.delete();
        wake_options.push_back(4'h0);
      end
    end else begin
      add_wake_option(4'h0);
      void'(wake_model.clear(log_model.received));
    end
    last_clear_done = $realtime;
    wake_check_due = $realtime + 200.0;
  endtask

  task automatic complete_op(ahb_op_t op, bit error, bit [31:0] data);
    bit expect_error = ofw_register_model::access_error(op.addr, op.size, op.write);

    ahb_data[op.id] = data;
    ahb_error[op.id] = error;
    ahb_done_time[op.id] = $realtime;
    ahb_done[op.id] = 1;

    if (error != expect_error) begin
      fail($sformatf("AHB %s of %h size %0d: response %0s, expected %0s", op.write ? "write" : "read", op.addr,
                     op.size, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      return;
    end
    if (error) return;

    if (op.write) begin
      if (ofw_register_model::is_config(op.addr)) begin
        regs.write(op.addr, op.wdata);
        history.add($realtime, $realtime, regs.current());
        last_config_event = $realtime;
      end else if (op.addr == ADDR_WAKE_CLEAR) begin
        wake_clear_written();
      end
      return;
    end

    if (!op.checked) return;
    case (op.addr)
      ADDR_STATUS: check_status(data, op);
      ADDR_LOG_DATA, ADDR_LOG_STATUS: begin
        bit [31:0] expected;
        if (log_loose || in_flight.size() > 0) begin
          fail($sformatf("bench schedule: log read at %h while records are on their way", op.addr));
        end else begin
          expected = op.addr == ADDR_LOG_DATA ? log_model.read_data() : log_model.status_word();
          if (data != expected) fail($sformatf("read of %h: got %h, expected %h", op.addr, data, expected));
        end
      end
      default: begin
        bit [31:0] expected = regs.read(op.addr);
        if (data != expected) fail($sformatf("read of %h: got %h, expected %h", op.addr, data, expected));
      end
    endcase
  endtask

  task automatic abort_op(ahb_op_t op);
    if (op.id < 0) return;
    ahb_aborted[op.id] = 1;
    ahb_error[op.id] = 1;
    ahb_data[op.id] = 0;
    ahb_done[op.id] = 1;
  endtask

  task automatic master_step(bit ready, bit response, bit [31:0] read_data);
    bit follows;

    if (!ready) begin
      if (data_valid && data_op.select) begin
        data_waits++;
        last_wait_error = response;
      end
      if (data_valid && !data_op.select) begin
        other_waits--;
        other_ready <= other_waits <= 0;
      end
      if (idle_phase_ours && !in_fab_release_window(data_address_time))
        fail("wait state on an IDLE or BUSY transfer");
      return;
    end

    // data phase ends
    if (data_valid && data_op.select) begin
      if (response && !(data_waits >= 1 && last_wait_error))
        fail($sformatf("ERROR response to %h without its first cycle", data_op.addr));
      if (response && data_waits > 1 && !in_fab_release_window(data_address_time))
        fail($sformatf("ERROR response to %h after %0d wait states", data_op.addr, data_waits));
      if (!response && data_waits > 0 && !in_fab_release_window(data_address_time))
        fail($sformatf("%0d wait states on an OKAY transfer to %h", data_waits, data_op.addr));
      if (data_waits > 8) fail($sformatf("transfer to %h held for %0d cycles after a fabric reset", data_op.addr,
                                         data_waits));
      complete_op(data_op, response, read_data);
    end
    if (idle_phase_ours && response) fail("ERROR response to an IDLE or BUSY transfer");

    // address phase moves to its data phase
    follows = address_valid;
    data_valid = address_valid;
    data_op = address_op;
    data_waits = 0;
    last_wait_error = 0;
    data_address_time = $realtime;
    idle_phase_ours = !address_valid && ahb_hsel;
    fabric_data_ours <= ahb_hsel;
    if (data_valid && data_op.write) ahb_hwdata <= data_op.wdata;
    else ahb_hwdata <= rng.next();
    if (data_valid && !data_op.select) begin
      other_waits = rng.range(0, 3);
      other_ready <= other_waits == 0;
    end else begin
      other_ready <= 1'b1;
    end

    // next address phase
    address_valid = 0;
    if (ahb_queue.size() > 0 && !(ahb_gap_percent > 0 && rng.chance(ahb_gap_percent))) begin
      address_op = ahb_queue.pop_front();
      address_valid = 1;
    end else if (other_percent > 0 && rng.chance(other_percent)) begin
      address_op.id = -1;
      address_op.addr = 12'(4 * rng.range(1, 7));
      address_op.write = 1;
      address_op.size = 3'd2;
      address_op.select = 0;
      address_op.wdata = rng.next();
      address_op.checked = 0;
      address_op.expect_busy = 0;
      address_valid = 1;
    end
    if (address_valid) drive_address(address_op, follows);
    else drive_idle();
  endtask

  task automatic master_reset();
    if (data_valid) abort_op(data_op);
    if (address_valid) abort_op(address_op);
    data_valid = 0;
    address_valid = 0;
    idle_phase_ours = 0;
    ahb_htrans <= IDLE;
    ahb_hsel <= rng.chance(50);
    ahb_haddr <= 12'(rng.next());
    ahb_hwrite <= rng.chance(50);
    fabric_data_ours <= 1'b0;
    other_ready <= 1'b1;
  endtask

  task automatic apply_in_flight();
    while (in_flight.size() > 0 && in_flight[0].due <= $realtime) begin
      if (log_loose) loose_after++;
      log_model.arrive(in_flight[0].record);
      void'(in_flight.pop_front());
    end
  endtask

  always @(posedge fab_clk) begin
    bit ready;
    bit response;
    bit readyout;
    bit [31:0] read_data;

    ready = ahb_hready;
    response = ahb_hresp;
    readyout = ahb_hreadyout;
    read_data = ahb_hrdata;

    if (!fab_rst_n) begin
      fab_reset_cycles++;
      if (fab_reset_cycles >= 2) fab_checks = 1;
      if (fab_checks && fab_reset_cycles >= 2 && !readyout) fail("ahb_hreadyout low while fab_rst_n is low");
      master_reset();
    end else begin
      fab_reset_cycles = 0;
      if (fab_checks && $isunknown({readyout, response})) fail("an AHB output is unknown after reset");
      apply_in_flight();
      master_step(ready, response, read_data);
    end
  end

  // Fabric reset edges

  always @(negedge fab_rst_n) begin
    fab_resets++;
    ahb_htrans <= IDLE;
    fabric_data_ours <= 1'b0;
    other_ready <= 1'b1;
    regs.reset();
    history.mark_lost_after($realtime - 100.0);
    if (drain_active) drain_spoiled = 1;
    log_model.reset();
    if (log_loose) begin
      if (loose_mode != LOOSE_SUFFIX) loose_mode = LOOSE_ANY;
      loose_base = 0;
      loose_after = 0;
      loose_min_length = 0;
    end else if (in_flight.size() > 0) begin
      open_log(LOOSE_SUFFIX);
    end
    foreach (in_flight[n]) loose_records.push_back(in_flight[n].record);
    in_flight.delete();
    wake_model.fabric_reset();
    if (first_cycle_access) begin
      foreach (reset_ops[n]) ahb_queue.push_back(reset_ops[n]);
      reset_ops.delete();
    end
  end

  always @(posedge fab_rst_n) begin
    fab_release_time = $realtime;
    last_config_event = $realtime;
    history.add($realtime + 2.0 * fab_period, $realtime + 12.0 * fab_period, reset_config());
    if (first_cycle_access && ahb_queue.size() > 0) begin
      address_op = ahb_queue.pop_front();
      address_valid = 1;
      drive_address(address_op, 0);
      first_cycle_access = 0;
    end
  end

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    last_config_event = $realtime;
  end

  // Test primitives

  function automatic int ahb_push(bit [11:0] addr, bit write, bit [31:0] wdata = 0, bit [2:0] size = 3'd2,
                                  bit checked = 1, bit expect_busy = 0);
    ahb_op_t op;
    op.id = ahb_next_id++;
    op.addr = addr;
    op.write = write;
    op.size = size;
    op.trans = NONSEQ;
    op.select = 1;
    op.wdata = wdata;
    op.checked = checked;
    op.expect_busy = expect_busy;
    ahb_queue.push_back(op);
    return op.id;
  endfunction

  // A transfer queued for the first cycle after the next fabric reset
  function automatic int reset_push(bit [11:0] addr, bit write, bit [31:0] wdata = 0, bit expect_busy = 0);
    int id = ahb_push(addr, write, wdata, 3'd2, 1, expect_busy);
    reset_ops.push_back(ahb_queue.pop_back());
    return id;
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id)) @(posedge fab_clk);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    int id = ahb_push(addr, 1, data);
    ahb_wait(id);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit checked = 1);
    int id = ahb_push(addr, 0, 0, 3'd2, checked);
    ahb_wait(id);
    data = ahb_data[id];
  endtask

  task automatic write_config(config_t cfg);
    int ids[$];
    ids.push_back(ahb_push(ADDR_CTRL, 1, 32'(cfg.vec_en)));
    ids.push_back(ahb_push(ADDR_SAD_THRESHOLD, 1, 32'(cfg.sad_threshold)));
    ids.push_back(ahb_push(ADDR_MIN_AGREE, 1, 32'(cfg.min_agree)));
    for (int r = 0; r < 4; r++) ids.push_back(ahb_push(12'(ADDR_RULE0 + 4 * r), 1, rule_to_word(cfg.rules[r])));
    foreach (ids[n]) ahb_wait(ids[n]);
  endtask

  task automatic write_rules(rule_t r0, rule_t r1, rule_t r2, rule_t r3);
    int ids[$];
    ids.push_back(ahb_push(ADDR_RULE0, 1, rule_to_word(r0)));
    ids.push_back(ahb_push(ADDR_RULE0 + 4, 1, rule_to_word(r1)));
    ids.push_back(ahb_push(ADDR_RULE0 + 8, 1, rule_to_word(r2)));
    ids.push_back(ahb_push(ADDR_RULE0 + 12, 1, rule_to_word(r3)));
    foreach (ids[n]) ahb_wait(ids[n]);
  endtask

  function automatic bit record_run(record_t actual[$], int start, int length, record_t wanted[$], int from);
    for (int n = 0; n < length; n++)
      if (actual[start + n] != wanted[from + n]) return 0;
    return 1;
  endfunction

  // Reads the whole log and compares it with the model, which may have been
  // left open by a reset that met records on their way.
  task automatic drain_log();
    bit [31:0] status;
    int level;
    int ids[$];
    record_t actual[$];
    record_t certain[$];
    int extra;
    bit matched;
    int status_id;

    while (drain_active || in_flight.size() > 0 || (pending.size() > 0 && pending[0].seen >= 140) || !fab_rst_n ||
           in_fab_release_window($realtime) || !core_rst_n)
      @(posedge fab_clk);
    drain_active = 1;
    drain_spoiled = 0;

    status_id = ahb_push(ADDR_LOG_STATUS, 0, 0, 3'd2, 0);
    ahb_wait(status_id);
    status = ahb_data[status_id];
    level = status[3:0];
    if (level > LOG_DEPTH) fail($sformatf("LOG_STATUS.LEVEL %0d", level));
    for (int n = 0; n <= level && n <= LOG_DEPTH; n++) ids.push_back(ahb_push(ADDR_LOG_DATA, 0, 0, 3'd2, 0));
    foreach (ids[n]) ahb_wait(ids[n]);
    foreach (ids[n]) begin
      bit [31:0] word = ahb_data[ids[n]];
      if (n < level) begin
        if (!word[31] || word[30:18] != 0) fail($sformatf("LOG_DATA %h with LEVEL %0d", word, level));
        actual.push_back(record_t'({word[15:8], word[17:16], word[7:0]}));
      end else if (word != 0) begin
        fail($sformatf("LOG_DATA %h from an empty log", word));
      end
    end

    certain = log_model.entries;
    records_checked += actual.size();
    if (!log_loose) begin
      if (!same_records(actual, certain) || status != log_model.status_word())
        fail($sformatf("log: LOG_STATUS %h with %0d records, the model has %h with %0d", status, actual.size(),
                       log_model.status_word(), certain.size()));
      foreach (actual[n])
        if (n < certain.size() && actual[n] != certain[n])
          fail($sformatf("log entry %0d: got %s, expected %s", n, record_text(actual[n]), record_text(certain[n])));
    end else begin
      extra = actual.size() - certain.size();
      matched = 0;
      if (extra >= 0 && extra <= loose_records.size() && record_run(actual, 0, loose_base, certain, 0) &&
          record_run(actual, loose_base + extra, certain.size() - loose_base, certain, loose_base)) begin
        for (int start = 0; start + extra <= loose_records.size(); start++) begin
          bit allowed = loose_mode == LOOSE_ANY ||
                        (loose_mode == LOOSE_PREFIX && start == 0) ||
                        (loose_mode == LOOSE_SUFFIX && start + extra == loose_records.size() &&
                         extra >= loose_min_length);
          if (allowed && record_run(actual, loose_base, extra, loose_records, start)) matched = 1;
        end
      end
      if (!matched)
        fail($sformatf("log after a reset: %0d records where %0d were certain and %0d open", actual.size(),
                       certain.size(), loose_records.size()));
      if (loose_mode == LOOSE_SUFFIX && status[23:16] != 8'(actual.size()) && status[15:8] == 0)
        fail($sformatf("LOG_STATUS.RECEIVED %0d after a fabric reset with %0d records", status[23:16],
                       actual.size()));
      if (loose_mode != LOOSE_SUFFIX && (int'(status[23:16]) < loose_after ||
                                         int'(status[23:16]) > loose_after + extra))
        fail($sformatf("LOG_STATUS.RECEIVED %0d after a core reset, %0d to %0d expected", status[23:16],
                       loose_after, loose_after + extra));
      log_loose = 0;
    end

    if (drain_spoiled) fail("bench schedule: a reset met a log drain");
    log_model.entries.delete();
    log_model.received = status[23:16];
    log_model.dropped = status[15:8];
    drain_active = 0;
  endtask

  // Software's order: clear, then drain.
  task automatic service();
    while (in_flight.size() > 0 || !fab_rst_n || in_fab_release_window($realtime)) @(posedge fab_clk);
    reg_write(ADDR_WAKE_CLEAR, rng.next());
    drain_log();
  endtask

  bit service_enabled = 0;
  initial begin
    forever begin
      @(frame_retired);
      if (service_enabled) service();
    end
  end

  // Stream

  frame_t frame_buffer;

  task automatic queue_beats(int first, int last, bit sof_first);
    for (int b = first; b <= last; b++) begin
      beat_t beat;
      beat.sof = sof_first && b == first;
      beat.data = beat_data(frame_buffer, b % BEATS);
      beats.push_back(beat);
    end
  endtask

  task automatic queue_scene(ofw_scene scene, int first_t, int count);
    for (int t = first_t; t < first_t + count; t++) begin
      scene.render(t, frame_buffer);
      queue_beats(0, BEATS - 1, 1);
    end
  endtask

  task automatic replace_stream();
    beats.delete();
    stream_generation++;
  endtask

  task automatic wait_stream_empty();
    while (beats.size() > 0 || pix_valid) @(posedge core_clk);
  endtask

  task automatic wait_frames_done();
    while (pending.size() > 0) @(posedge core_clk);
  endtask

  task automatic settle();
    wait_stream_empty();
    wait_frames_done();
    wait_ns(400.0);
  endtask

  task automatic wait_block(int bx, int by);
    do @(vector_event); while (!(last_vector.bx == 4'(bx) && last_vector.by == 4'(by)));
  endtask

  task automatic wait_completed(int count);
    repeat (count) @(frame_completed);
  endtask

  // Resets

  task automatic core_reset_pulse(realtime length = 20.0);
    wait_safe();
    core_rst_n = 1'b0;
    #(length);
    wait_safe();
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(realtime length = 20.0);
    wait_safe();
    fab_rst_n = 1'b0;
    #(length);
    wait_safe();
    fab_rst_n = 1'b1;
  endtask

  // Both resets; a positive skew asserts and releases the fabric reset later.
  task automatic both_reset_pulse(realtime length = 20.0, realtime skew = 0.0);
    wait_safe();
    if (skew >= 0) begin
      core_rst_n = 1'b0;
      if (skew > 0) begin #(skew); wait_safe(); end
      fab_rst_n = 1'b0;
      #(length - skew);
      wait_safe();
      core_rst_n = 1'b1;
      if (skew > 0) begin #(skew); wait_safe(); end
      fab_rst_n = 1'b1;
    end else begin
      fab_rst_n = 1'b0;
      #(-skew);
      wait_safe();
      core_rst_n = 1'b0;
      #(length + skew);
      wait_safe();
      fab_rst_n = 1'b1;
      #(-skew);
      wait_safe();
      core_rst_n = 1'b1;
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(40.0 + 0.1 * (seed % 7));
    wait_safe();
    core_rst_n = 1'b1;
    #(3.3);
    wait_safe();
    fab_rst_n = 1'b1;
    wait_core(40);
  endtask

  task automatic check_idle_wake(string where);
    wait_ns(40.0);
    if (wake_irq || wake_rules != 0) fail($sformatf("wake state %h after %s", wake_rules, where));
  endtask

  // Scenes

  function automatic ofw_scene still_scene(int background_seed);
    ofw_scene scene = new;
    scene.background_seed = background_seed;
    return scene;
  endfunction

  // Background panning right by pan pixels a frame: every block away from
  // the left edge finds dx = -pan.
  function automatic ofw_scene pan_scene(int pan, int background_seed = 31);
    ofw_scene scene = new;
    scene.pan_x = pan;
    scene.background_seed = background_seed;
    scene.noise = 2;
    return scene;
  endfunction

  function automatic ofw_scene workload_scene();
    ofw_scene scene = new;
    ofw_sprite sprite;
    scene.pan_x = 1;
    scene.background_contrast = 120;
    scene.noise = 4;
    sprite = new(-12, 20, 40, 24, 3, 0, TEXTURE, 21);
    scene.add(sprite);
    sprite = new(100, 60, 36, 28, -2, -1, TEXTURE, 22);
    scene.add(sprite);
    sprite = new(112, 4, 24, 40, 0, 2, CHECKER, 23, 140, 120);
    scene.add(sprite);
    sprite = new(40, -10, 32, 24, 1, 3, TEXTURE, 24);
    scene.add(sprite);
    sprite = new(60, 80, 30, 30, -1, -3, STRIPES, 25, 120, 100);
    scene.add(sprite);
    sprite = new(20, 52, 24, 16, 0, 0, FLAT, 26, 90);
    scene.add(sprite);
    return scene;
  endfunction

  function automatic ofw_scene random_scene(ofw_random source);
    ofw_scene scene = new;
    ofw_sprite sprite;
    pattern_e patterns[4] = '{TEXTURE, FLAT, STRIPES, CHECKER};
    int count = source.range(8, 14);
    scene.background = source.chance(70) ? TEXTURE : FLAT;
    scene.background_seed = source.range(1, 1000);
    scene.background_level = source.range(40, 200);
    scene.pan_x = source.range(-2, 2);
    scene.pan_y = source.range(-1, 1);
    scene.noise = source.range(0, 8);
    for (int n = 0; n < count; n++) begin
      int width = source.range(8, 48);
      int height = source.range(8, 40);
      int x = source.range(-width + 4, WIDTH - 4);
      int y = source.range(-height + 4, HEIGHT - 4);
      // one object across each edge and corner
      case (n)
        0: x = -width / 2;
        1: x = WIDTH - width / 2;
        2: y = -height / 2;
        3: y = HEIGHT - height / 2;
        4: begin x = -4; y = -4; end
        5: begin x = WIDTH - width + 4; y = HEIGHT - height + 4; end
        6: x = WIDTH - 8;
        7: x = 0;
        default: ;
      endcase
      sprite = new(x, y, width, height, source.range(-7, 8), source.range(-3, 4),
                   patterns[source.range(0, 3)], source.range(1, 1000), source.range(20, 230), source.range(60, 250));
      scene.add(sprite);
    end
    return scene;
  endfunction

  // Four objects, each crossing one line: +x over x = 32, -x over x = 96,
  // +y over y = 24 and -y over y = 72. Reversed, each moves away instead.
  function automatic ofw_scene crossing_scene(bit reversed);
    ofw_scene scene = new;
    ofw_sprite sprite;
    int sign = reversed ? -1 : 1;
    scene.background_seed = 41;
    sprite = new(24 - 3 * sign, 48, 24, 24, 3 * sign, 0, TEXTURE, 51);
    scene.add(sprite);
    sprite = new(80 + 2 * sign, 8, 24, 24, -2 * sign, 0, TEXTURE, 52);
    scene.add(sprite);
    sprite = new(0, 16 - 2 * sign, 24, 24, 0, 2 * sign, TEXTURE, 53);
    scene.add(sprite);
    sprite = new(96, 56 + 2 * sign, 32, 24, 0, -2 * sign, TEXTURE, 54);
    scene.add(sprite);
    return scene;
  endfunction

  function automatic rule_t rule_off();
    return make_rule(DIR_POS_X, 0, 0, 0, 0, 0);
  endfunction

  function automatic record_t record_of(int frame, int rule, int count);
    record_t record;
    record.frame = 8'(frame);
    record.rule = 2'(rule);
    record.count = 8'(count);
    return record;
  endfunction

  // Tests

  // Sustained workload at full rate
  task automatic test_workload();
    ofw_scene scene = workload_scene();
    config_t cfg = reset_config();
    cfg.rules[0] = make_rule(DIR_POS_X, 6, 0, 11, 1);
    cfg.rules[1] = make_rule(DIR_NEG_X, 10, 0, 11, 1);
    cfg.rules[2] = make_rule(DIR_POS_Y, 4, 0, 15, 1);
    cfg.rules[3] = make_rule(DIR_NEG_Y, 8, 0, 15, 2);
    write_config(cfg);
    service_enabled = 1;
    queue_scene(scene, 0, 7);
    settle();
    if (searched_frames != 6 || retired_frames != 6) fail($sformatf("%0d frames searched", retired_frames));
    if (intervals < 5) fail($sformatf("only %0d back-to-back frame intervals measured", intervals));
    $display("FIGURE frame_cycles %0d", int'(longest_interval / core_period + 0.5));
  endtask

  // Random motion everywhere, random stalls, fabric traffic and settings
  task automatic test_random();
    ofw_random source = new(seed * 31 + 7);
    ofw_scene scene = random_scene(source);
    config_t cfg = reset_config();
    cfg.sad_threshold = 14'(source.range(300, 4000));
    cfg.min_agree = 4'(source.range(0, 4));
    for (int r = 0; r < 4; r++)
      cfg.rules[r] = make_rule(source.range(0, 3), source.range(0, 15), source.range(0, 11), source.range(3, 15),
                               source.range(0, 3));
    gap_percent = source.range(0, 20);
    other_percent = 20;
    idle_select_percent = 30;
    ahb_gap_percent = 30;
    write_config(cfg);
    service_enabled = 1;
    queue_scene(scene, 0, 6);
    fork
      begin
        // threshold and MIN_AGREE writes at random times
        for (int n = 0; n < 6; n++) begin
          wait_ns(source.range(300, 1800));
          if (source.chance(50)) reg_write(ADDR_SAD_THRESHOLD, 32'(source.range(100, 5000)));
          else reg_write(ADDR_MIN_AGREE, 32'(source.range(0, 5)));
        end
      end
    join_none
    settle();
    if (retired_frames != 5) fail($sformatf("%0d of 5 frames searched", retired_frames));
  endtask

  // Line rules, with the specification's crossing example
  task automatic test_rules();
    ofw_scene scene;
    ofw_sprite sprite;
    int frame = 0;

    service_enabled = 1;

    // content at x = 54..69 moves to 56..71: column 8 counts for line 8,
    // column 7 also has dx = -2 but has not reached the line
    scene = still_scene(61);
    sprite = new(54, 32, 16, 24, 2, 0, TEXTURE, 62);
    scene.add(sprite);
    write_rules(make_rule(DIR_POS_X, 8, 0, 11, 1), make_rule(DIR_POS_X, 7, 0, 11, 1),
                make_rule(DIR_NEG_X, 8, 0, 11, 1), make_rule(DIR_POS_X, 9, 0, 11, 1));
    directed[frame + 1] = {record_of(frame + 1, 0, 3), record_of(frame + 1, 1, 3)};
    queue_scene(scene, 0, 2);
    frame += 2;
    settle();

    // each direction over its own line
    write_rules(make_rule(DIR_POS_X, 4, 0, 11, 1), make_rule(DIR_NEG_X, 12, 0, 11, 1),
                make_rule(DIR_POS_Y, 3, 0, 15, 1), make_rule(DIR_NEG_Y, 9, 0, 15, 1));
    directed[frame + 1] = {record_of(frame + 1, 0, 3), record_of(frame + 1, 1, 3), record_of(frame + 1, 2, 3),
                            record_of(frame + 1, 3, 4)};
    queue_scene(crossing_scene(0), 0, 2);
    frame += 2;
    settle();

    // the same objects moving the other way fire nothing
    directed[frame + 1] = {};
    queue_scene(crossing_scene(1), 0, 2);
    frame += 2;
    settle();

    // span, empty span, MIN_COUNT 0 and a MIN_COUNT above the count
    write_rules(make_rule(DIR_POS_X, 4, 7, 7, 1), make_rule(DIR_NEG_X, 12, 5, 4, 1),
                make_rule(DIR_POS_Y, 3, 0, 15, 0), make_rule(DIR_NEG_Y, 9, 0, 15, 5));
    directed[frame + 1] = {record_of(frame + 1, 0, 1), record_of(frame + 1, 2, 3)};
    queue_scene(crossing_scene(0), 0, 2);
    frame += 2;
    settle();

    // Motion past eight pixels: by the definition of a crossing, the second
    // column beyond the line counts too (dx -10 for +x, dx 9 for -x).
    scene = still_scene(63);
    sprite = new(54, 32, 24, 24, 10, 0, TEXTURE, 64);
    scene.add(sprite);
    sprite = new(33, 64, 24, 24, -9, 0, TEXTURE, 65);
    scene.add(sprite);
    write_rules(make_rule(DIR_POS_X, 8, 0, 11, 1), make_rule(DIR_NEG_X, 6, 0, 11, 1), rule_off(), rule_off());
    if (SEARCH_DX >= 20) directed[frame + 1] = {record_of(frame + 1, 0, 6), record_of(frame + 1, 1, 6)};
    queue_scene(scene, 0, 2);
    frame += 2;
    settle();

    // Edge column and row of the -x and -y tests. Each object is two blocks
    // deep and moves 2 pixels a frame towards its line. The one in columns
    // 2..3 ends at L-1 of the line at 4, the one in columns 10..11 starts at
    // L of the line at 10, so reading the edge one block off moves the count
    // from one rule to the other. Rows 2..3 and 8..9 do the same for the -y
    // lines at 4 and 8. The second pass swaps the rule pairs, because each
    // rule has its own crossing test.
    scene = still_scene(67);
    sprite = new(18, 8, 16, 32, -2, 0, TEXTURE, 68);
    scene.add(sprite);
    sprite = new(82, 48, 16, 32, -2, 0, TEXTURE, 69);
    scene.add(sprite);
    sprite = new(40, 18, 32, 16, 0, -2, TEXTURE, 70);
    scene.add(sprite);
    sprite = new(32, 66, 40, 16, 0, -2, TEXTURE, 72);
    scene.add(sprite);
    write_rules(make_rule(DIR_NEG_X, 4, 0, 11, 1), make_rule(DIR_NEG_X, 10, 0, 11, 1),
                make_rule(DIR_NEG_Y, 4, 0, 15, 1), make_rule(DIR_NEG_Y, 8, 0, 15, 1));
    directed[frame + 1] = {record_of(frame + 1, 0, 4), record_of(frame + 1, 2, 4)};
    queue_scene(scene, 0, 2);
    frame += 2;
    settle();
    write_rules(make_rule(DIR_NEG_Y, 8, 0, 15, 1), make_rule(DIR_NEG_Y, 4, 0, 15, 1),
                make_rule(DIR_NEG_X, 10, 0, 11, 1), make_rule(DIR_NEG_X, 4, 0, 11, 1));
    directed[frame + 1] = {record_of(frame + 1, 1, 4), record_of(frame + 1, 3, 4)};
    queue_scene(scene, 0, 2);
    frame += 2;
    settle();

    // A background panning down by 2 pixels gives dy = -2 in every block
    // below row 0, so all 16 blocks of a row count for a +y line. A count of
    // 16 needs five bits, and it fires at MIN_COUNT 16 but not at 17.
    scene = pan_scene(0, 75);
    scene.pan_y = 2;
    write_rules(make_rule(DIR_POS_Y, 3, 0, 15, 1), make_rule(DIR_POS_Y, 9, 0, 15, 16),
                make_rule(DIR_POS_Y, 5, 0, 15, 17), make_rule(DIR_NEG_Y, 6, 0, 15, 1));
    directed[frame + 1] = {record_of(frame + 1, 0, 16), record_of(frame + 1, 1, 16)};
    queue_scene(scene, 0, 2);
    frame += 2;
    settle();

    // disabled rules, and still frames where every block has the zero vector
    write_rules(make_rule(DIR_POS_X, 4, 0, 11, 1, 0), make_rule(DIR_POS_X, 0, 0, 11, 1),
                make_rule(DIR_POS_Y, 0, 0, 15, 1), make_rule(DIR_NEG_X, 0, 0, 11, 1));
    reg_write(ADDR_MIN_AGREE, 0);
    directed[frame + 1] = {};
    queue_scene(crossing_scene(0), 0, 2);
    frame += 2;
    settle();
    directed[frame + 1] = {};
    queue_scene(still_scene(71), 0, 2);
    frame += 2;
    settle();

    foreach (directed[n])
      if (!directed_seen.exists(n)) fail($sformatf("directed frame %0d was never searched", n));
  endtask

  // Wake clear, stopped and around a firing
  task automatic test_wake();
    ofw_scene scene = pan_scene(2);
    bit [31:0] data;
    realtime firing_offset = 0;
    realtime first_vector_time;
    int outcome_early = 0;
    int outcome_cleared = 0;
    int outcome_kept = 0;
    bit [3:0] fired;
    bit [3:0] wake_before;
    bit [3:0] wake_after;

    // stream stopped: the clear acts on arrival
    write_rules(make_rule(DIR_POS_X, 8, 0, 11, 1), rule_off(), rule_off(), make_rule(DIR_POS_X, 4, 0, 11, 1));
    queue_scene(scene, 0, 2);
    settle();
    if (wake_rules != 4'h9 || !wake_irq) fail($sformatf("wake_rules %h after two firings", wake_rules));
    wait_fab(4);
    reg_read(ADDR_STATUS, data);
    if (data[4:0] != 5'h13) fail($sformatf("STATUS %h with wake_rules 9", data));
    reg_write(ADDR_WAKE_CLEAR, 0);
    wait_ns(60.0);
    if (wake_irq || wake_rules != 0) fail("wake clear with the stream stopped did not act");
    wait_fab(4);
    reg_read(ADDR_STATUS, data);
    if (data[4:0] != 0) fail($sformatf("STATUS %h after a clear", data));
    drain_log();

    // Sweep the clear over the firing. A point takes two frames: the swept
    // one fires rule 0 alone, the next one fires rules 0 and 3 again, so each
    // point starts from wake_rules 9 and a clear that arrives before the
    // firing shows by the bit it removed.
    queue_scene(scene, 2, 50);
    wait_block(0, 0);
    first_vector_time = $realtime;
    wait_block(15, 11);
    firing_offset = $realtime - first_vector_time;
    drain_log();
    reg_write(ADDR_RULE0 + 12, rule_to_word(make_rule(DIR_POS_X, 4, 0, 11, 1, 0)));
    for (int point = 0; point < 22; point++) begin
      realtime offset = point < 20 ? -40.0 + 4.3 * point : 200.0 * (point - 19);
      realtime write_time;
      realtime last_time;
      int id;
      int number;

      wait_block(0, 0);
      first_vector_time = $realtime;
      number = last_vector_frame;
      wake_before = wake_rules;
      wait_ns(120.0);
      reg_write(ADDR_RULE0 + 12, rule_to_word(make_rule(DIR_POS_X, 4, 0, 11, 1, 1)));
      wait_until(first_vector_time + firing_offset + offset);
      id = ahb_push(ADDR_WAKE_CLEAR, 1, 0);
      ahb_wait(id);
      write_time = ahb_done_time[id];
      while (last_retired_number != number) @(frame_retired);
      last_time = last_retire_time;
      fired = last_fired;
      wait_ns(300.0);
      wake_after = wake_rules;

      note($sformatf("clear written %0.1f ns from the last vector: wake %h, fired %h, then %h",
                     write_time - last_time, wake_before, fired, wake_after));
      if (fired != 4'h1 || wake_before != 4'h9) fail("the sweep frames fired other rules than planned");
      if (write_time < last_time - 60.0 && wake_after != fired)
        fail($sformatf("clear %0.1f ns before the firing: wake %h, expected %h", last_time - write_time, wake_after,
                       fired));
      if (write_time < last_time && (wake_after & fired) != fired)
        fail($sformatf("clear %0.1f ns before the firing erased it: wake %h", last_time - write_time, wake_after));
      if (write_time > last_time + 150.0 && wake_after != 0)
        fail($sformatf("clear %0.1f ns after the firing was ignored: wake %h", write_time - last_time, wake_after));
      if (wake_after != 0 && wake_after != fired && wake_after != (fired | wake_before))
        fail($sformatf("wake %h after a clear, fired %h, before %h", wake_after, fired, wake_before));
      if (wake_after == fired) outcome_early++;
      else if (wake_after == 0) outcome_cleared++;
      else outcome_kept++;
      drain_log();
      reg_write(ADDR_RULE0 + 12, rule_to_word(make_rule(DIR_POS_X, 4, 0, 11, 1, 0)));
    end
    note($sformatf("clear sweep: %0d before the firing, %0d ignored, %0d after the record", outcome_early,
                   outcome_kept, outcome_cleared));
    if (outcome_early == 0 || outcome_cleared == 0 || outcome_kept == 0)
      fail("the clear sweep did not cross the firing");
    replace_stream();
    settle();
  endtask

  // First rising fabric edge at or after t, the clock rising half a period
  // after its offset
  function automatic realtime next_fab_edge(realtime t);
    realtime first = fab_offset + fab_period / 2.0;
    return first + $ceil((t - first) / fab_period) * fab_period;
  endfunction

  // Transfers queued at this falling edge have their first address phase
  // taken at the fabric edge edge_time.
  task automatic wait_address_edge(realtime edge_time);
    wait_until(edge_time - 1.75 * fab_period);
    @(negedge fab_clk);
  endtask

  // Software's clear, drain and second clear as pipelined transfers, swept
  // over the arrival of the next frame's record. Every point starts with one
  // record in the log and wake_irq high, and a record left in the log after
  // the last empty LOG_DATA read must find wake_irq still high.
  task automatic test_clear_sweep();
    ofw_scene scene = pan_scene(2);
    int scene_time = 8;
    int leads = 11;
    int point = 0;
    int read_during = 0;
    int left_in_log = 0;
    realtime reference_time;
    realtime arrival_offset = 1.0e9;
    bit [31:0] status;
    record_t found[$];
    int poll_ids[$];
    bit primed = 0;

    config_t cfg = reset_config();

    cfg.rules[0] = make_rule(DIR_POS_X, 8, 0, 15, 1);
    write_config(cfg);
    queue_scene(scene, 0, scene_time);

    // Measure the record's arrival after block (0,8) over four frames, which
    // see every phase between the clocks. The record then reaches the log at
    // the first fabric edge from the earliest of them on.
    for (int frame = 0; frame < 4; frame++) begin
      realtime offset = -1.0;
      wait_block(0, 8);
      reference_time = $realtime;
      poll_ids.delete();
      for (int n = 0; n < 160; n++) poll_ids.push_back(ahb_push(ADDR_LOG_STATUS, 0, 0, 3'd2, 0));
      foreach (poll_ids[n]) ahb_wait(poll_ids[n]);
      foreach (poll_ids[n])
        if (offset < 0 && ahb_data[poll_ids[n]][23:16] != ahb_data[poll_ids[0]][23:16])
          offset = ahb_done_time[poll_ids[n]] - fab_period - reference_time;
      if (offset < 80.0) begin
        fail($sformatf("bench schedule: a record reached the log %0.1f ns after block (0,8)", offset));
        return;
      end
      if (offset < arrival_offset) arrival_offset = offset;
    end
    note($sformatf("records reach the log %0.1f ns or more after block (0,8)", arrival_offset));
    reg_read(ADDR_LOG_STATUS, status, 0);
    read_log_burst(int'(status[3:0]) + 1, found);

    while (point < 4 * leads) begin
      int idle = point / leads;
      int lead = point % leads;
      realtime arrival;
      int clear_ids[2];
      int read_ids[3];
      bit [31:0] reads[3];
      realtime empty_read_time;
      bit wake;

      if (beats.size() < 3 * BEATS) begin
        queue_scene(scene, scene_time, 3);
        scene_time += 3;
      end
      wait_block(0, 8);
      reference_time = $realtime;
      arrival = next_fab_edge(reference_time + arrival_offset - 0.5);

      // After a point that emptied the log, the next firing refills it. Its
      // arrival is polled around the expected edge to hold the sweep's placement.
      if (!primed) begin
        wait_address_edge(arrival - 2.0 * fab_period);
        poll_ids.delete();
        for (int n = 0; n < 5; n++) poll_ids.push_back(ahb_push(ADDR_LOG_STATUS, 0, 0, 3'd2, 0));
        foreach (poll_ids[n]) ahb_wait(poll_ids[n]);
        if (ahb_data[poll_ids[1]][23:16] != ahb_data[poll_ids[0]][23:16] ||
            ahb_data[poll_ids[2]][23:16] == ahb_data[poll_ids[0]][23:16])
          fail($sformatf("bench schedule: the record did not reach the log at %0.1f ns", arrival));
        status = ahb_data[poll_ids[4]];
        primed = status[3:0] == 1 && wake_irq;
        if (!primed) begin
          fail($sformatf("bench schedule: LOG_STATUS %h and wake_irq %0d after a firing", status, wake_irq));
          return;
        end
        continue;
      end

      // clear, two reads, idle cycles, clear, read
      wait_address_edge(arrival - lead * fab_period);
      clear_ids[0] = ahb_push(ADDR_WAKE_CLEAR, 1, rng.next());
      read_ids[0] = ahb_push(ADDR_LOG_DATA, 0, 0, 3'd2, 0);
      read_ids[1] = ahb_push(ADDR_LOG_DATA, 0, 0, 3'd2, 0);
      repeat (3 + idle) @(negedge fab_clk);
      clear_ids[1] = ahb_push(ADDR_WAKE_CLEAR, 1, rng.next());
      read_ids[2] = ahb_push(ADDR_LOG_DATA, 0, 0, 3'd2, 0);
      ahb_wait(read_ids[2]);
      foreach (read_ids[n]) reads[n] = ahb_data[read_ids[n]];
      empty_read_time = reads[2] == 0 ? ahb_done_time[read_ids[2]] : ahb_done_time[read_ids[1]];

      // after both clears have acted
      wait_fab(30);
      reg_read(ADDR_LOG_STATUS, status, 0);
      wake = wake_irq;
      note($sformatf("first clear %0d cycles before the record, %0d idle: LOG_DATA %h %h %h, LEVEL %0d, wake_irq %0d",
                     lead, idle, reads[0], reads[1], reads[2], status[3:0], wake));
      if (!reads[0][31]) fail("bench schedule: the log was empty at the first clear");
      if (reads[1][31] || reads[2][31]) read_during++;
      if (status[3:0] != 0) left_in_log++;
      if (status[3:0] != 0 && !wake)
        fail($sformatf("LOG_STATUS.LEVEL %0d and wake_irq low after the empty LOG_DATA read at %0.1f ns %s",
                       status[3:0], empty_read_time,
                       $sformatf("(first clear %0d cycles before the record, %0d idle)", lead, idle)));

      // the next point starts from this record, or after the next firing
      primed = status[3:0] == 1 && wake;
      if (!primed) begin
        found.delete();
        read_log_burst(int'(status[3:0]) + 1, found);
      end
      point++;
    end
    note($sformatf("clear sweep: %0d points read the new record, %0d left it in the log", read_during, left_in_log));
    if (read_during == 0 || left_in_log == 0) fail("the clear sweep did not cross the frame end");

    // The raw reads bypassed the log model, so it restarts from the log's counts.
    replace_stream();
    settle();
    reg_read(ADDR_LOG_STATUS, status, 0);
    found.delete();
    read_log_burst(int'(status[3:0]), found);
    log_model.entries.delete();
    log_model.dropped = status[15:8];
    log_model.received = status[23:16];
  endtask

  // The frame being voted keeps its configuration for its last 17 blocks.
  // This holds the case to content where the new configuration would give
  // other moving flags there, so a switch at the search start shows.
  task automatic require_late_blocks_differ();
    expected_frame f;
    ofw_frame_result old_flags;
    ofw_frame_result new_flags;
    int differ = 0;
    if (pending.size() == 0 || !pending[0].options_set) begin
      fail("configuration case: no frame in its vote");
      return;
    end
    f = pending[0];
    old_flags = f.raw.voted(f.options[0]);
    new_flags = f.raw.voted(regs.current());
    for (int n = 10 * BLOCKS_X + 15; n < BLOCKS; n++)
      if (old_flags.vectors[n].moving != new_flags.vectors[n].moving) differ++;
    if (differ == 0 && !same_records(old_flags.records(f.options[0], 0), new_flags.records(regs.current(), 0)))
      differ = 1;
    if (differ == 0) fail($sformatf("configuration case of frame %0d does not tell the frames apart", f.number));
  endtask

  // Configuration per frame
  task automatic test_config();
    bit [31:0] data;
    int id;
    int busy_id;
    ofw_scene scene;
    config_t cfg;

    // register file, from its reset values
    for (int addr = 0; addr < 48; addr += 4) reg_read(12'(addr), data);
    for (int addr = 4; addr < 32; addr += 4) reg_write(12'(addr), 32'hFFFF_FFFF);
    for (int addr = 0; addr < 48; addr += 4) reg_read(12'(addr), data);
    for (int addr = 4; addr < 32; addr += 4) reg_write(12'(addr), rng.next());
    for (int addr = 0; addr < 48; addr += 4) reg_read(12'(addr), data);

    // CFG_BUSY from a write to its snapshot
    id = ahb_push(ADDR_MIN_AGREE, 1, 2);
    ahb_wait(id);
    busy_id = ahb_push(ADDR_STATUS, 0, 0, 3'd2, 1, 1);
    ahb_wait(busy_id);
    wait_fab(200);
    reg_read(ADDR_STATUS, data);

    // two writes before one snapshot
    cfg = reset_config();
    cfg.rules[0] = make_rule(DIR_POS_X, 8, 0, 11, 1);
    cfg.rules[1] = make_rule(DIR_POS_Y, 11, 0, 15, 1);
    write_config(cfg);
    void'(ahb_push(ADDR_SAD_THRESHOLD, 1, 900));
    id = ahb_push(ADDR_MIN_AGREE, 1, 3);
    ahb_wait(id);
    service_enabled = 1;

    // mid-frame writes with frames back to back; the noise keeps each SAD
    // between the two thresholds, so every moving flag of row 11 tells
    // which frame took the write
    scene = pan_scene(2, 33);
    scene.pan_y = 1;
    scene.noise = 24;
    queue_scene(scene, 0, 8);
    wait_block(0, 0);
    for (int frame = 0; frame < 5; frame++) begin
      realtime start = $realtime;
      wait_ns(150.0);
      case (frame)
        0: reg_write(ADDR_SAD_THRESHOLD, 250);
        1: reg_write(ADDR_SAD_THRESHOLD, 3000);
        2: reg_write(ADDR_MIN_AGREE, 9);
        3: begin
          reg_write(ADDR_MIN_AGREE, 1);
          reg_write(ADDR_RULE0 + 4, rule_to_word(rule_off()));
        end
        default: begin
          // close to the next search start: either frame may take it
          wait_until(start + 1330.0);
          reg_write(ADDR_SAD_THRESHOLD, 400);
        end
      endcase
      if (frame < 4) require_late_blocks_differ();
      wait_block(0, 0);
    end
    settle();

    // vector port off for two frames
    service_enabled = 0;
    reg_write(ADDR_CTRL, 0);
    wait_ns(200.0);
    queue_scene(scene, 8, 3);
    wait_stream_empty();
    wait_ns(3500.0);
    reg_write(ADDR_CTRL, 1);
    queue_scene(scene, 11, 2);
    settle();
    drain_log();
    if (retired_frames != 12) fail($sformatf("%0d of 12 frames retired", retired_frames));
  endtask

  // Core reset alone
  task automatic test_core_reset();
    ofw_random source = new(seed + 101);
    ofw_scene scene = random_scene(source);
    config_t cfg = reset_config();
    bit [31:0] data;

    cfg.sad_threshold = 14'd1500;
    cfg.rules[0] = make_rule(DIR_POS_X, 6, 0, 11, 1);
    cfg.rules[1] = make_rule(DIR_NEG_X, 9, 0, 11, 1);
    cfg.rules[2] = make_rule(DIR_POS_Y, 5, 0, 15, 1);
    cfg.rules[3] = make_rule(DIR_NEG_Y, 6, 0, 15, 1);
    gap_percent = 10;
    other_percent = 10;
    write_config(cfg);

    // random traffic, then a reset in mid-frame while a search runs
    queue_scene(scene, 0, 3);
    wait_completed(2);
    wait_core(source.range(200, 900));
    core_reset_pulse();
    check_idle_wake("a core reset");
    wait_stream_empty();
    drain_log();
    reg_read(ADDR_SAD_THRESHOLD, data);

    // first beat in the first cycle after the release; the first frame
    // is not searched, the second is, with the programmed values
    gap_percent = 0;
    replace_stream();
    scene.render(3, frame_buffer);
    queue_beats(0, BEATS - 1, 1);
    core_reset_pulse();
    queue_scene(scene, 4, 2);
    settle();
    service();

    // a reset while a complete frame waits for the search
    queue_scene(scene, 6, 4);
    wait_completed(3);
    wait_core(5);
    core_reset_pulse();
    check_idle_wake("a core reset with a frame waiting");
    settle();
    service();

    // a reset in the vote tail, after the last block but before row 11
    replace_stream();
    queue_scene(scene, 10, 3);
    wait_block(15, 10);
    wait_core(3);
    core_reset_pulse();
    settle();
    service();

    // a short frame, then no vectors for the next frame
    queue_scene(scene, 13, 2);
    scene.render(15, frame_buffer);
    queue_beats(0, 700, 1);
    queue_scene(scene, 16, 2);
    settle();

    // the log survives a core reset, RECEIVED restarts
    drain_log();
    queue_scene(scene, 18, 2);
    settle();
    core_reset_pulse(25.0);
    wait_ns(300.0);
    drain_log();
    if (log_model.received != 0) fail($sformatf("RECEIVED %0d after a core reset", log_model.received));
  endtask

  // Fabric reset alone
  task automatic test_fab_reset();
    ofw_scene scene = pan_scene(1, 35);
    config_t cfg = reset_config();
    bit [31:0] data;
    int id;

    cfg.sad_threshold = 14'd2000;
    cfg.min_agree = 4'd3;
    cfg.rules[0] = make_rule(DIR_POS_X, 8, 0, 11, 1);
    cfg.rules[3] = make_rule(DIR_POS_X, 3, 0, 11, 2);
    write_config(cfg);
    other_percent = 10;
    idle_select_percent = 20;

    // mid-traffic, away from the frame end
    queue_scene(scene, 0, 8);
    wait_block(8, 5);
    fab_reset_pulse();
    wait_fab(12);
    for (int addr = 0; addr < 48; addr += 4)
      if (addr != ADDR_LOG_DATA && addr != ADDR_LOG_STATUS) reg_read(12'(addr), data);
    write_config(cfg);

    // a write and a read in the first cycle after the release
    wait_block(8, 5);
    first_cycle_access = 1;
    id = reset_push(ADDR_SAD_THRESHOLD, 1, 1200);
    void'(reset_push(ADDR_ID, 0));
    void'(reset_push(ADDR_STATUS, 0, 0, 1));
    fab_reset_pulse();
    ahb_wait(id);
    if (ahb_aborted.exists(id)) fail("the first transfer after a fabric reset was lost");
    reg_read(ADDR_SAD_THRESHOLD, data);
    if (data != 1200) fail($sformatf("SAD_THRESHOLD %0d after the write in the first cycle", data));
    write_config(cfg);

    // a long reset over a frame end: its records reach the log afterwards
    wait_block(8, 9);
    fab_reset_pulse(600.0);
    wait_ns(400.0);
    drain_log();
    write_config(cfg);

    // the core keeps its wake state
    wait_block(8, 5);
    begin
      bit [3:0] kept = wake_rules;
      fab_reset_pulse();
      wait_fab(10);
      if (wake_rules != kept) fail("a fabric reset changed wake_rules");
      reg_read(ADDR_STATUS, data);
      if (kept == 0) fail("no wake state to keep over the fabric reset");
    end

    // the record count restarted with the fabric, so a clear acts
    reg_write(ADDR_WAKE_CLEAR, 0);
    wait_ns(100.0);
    if (wake_rules != 0) fail("a clear after a fabric reset did not act");
    settle();
    drain_log();
  endtask

  // Both resets, together and overlapping
  task automatic test_both_resets();
    ofw_random source = new(seed + 303);
    ofw_scene scene = random_scene(source);
    config_t cfg = reset_config();
    realtime skews[5] = '{0.0, 6.3, -7.9, 12.1, -2.2};
    int id;
    bit [31:0] data;

    cfg.rules[0] = make_rule(DIR_POS_X, 6, 0, 11, 1);
    cfg.rules[2] = make_rule(DIR_POS_Y, 5, 0, 15, 1);
    other_percent = 10;
    gap_percent = 5;
    write_config(cfg);
    service_enabled = 1;
    queue_scene(scene, 0, 22);

    // each reset lands in the search after a checked frame
    foreach (skews[n]) begin
      @(frame_retired);
      wait_block(source.range(0, 15), source.range(3, 8));
      first_cycle_access = 1;
      id = reset_push(ADDR_RULE0, 1, rule_to_word(cfg.rules[0]));
      void'(reset_push(ADDR_RULE0 + 8, 1, rule_to_word(cfg.rules[2])));
      both_reset_pulse(20.0, skews[n]);
      ahb_wait(id);
      if (ahb_aborted.exists(id)) fail("the first transfer after both resets was lost");
      check_idle_wake("both resets");
    end
    settle();
    reg_read(ADDR_RULE0, data);
    drain_log();
  endtask

  // Resets swept over the cycles of a crossing handshake
  task automatic test_handshake_resets();
    ofw_scene scene = pan_scene(2, 37);
    config_t cfg = reset_config();
    int points = 36;
    int kind;
    int scene_time = 2;
    bit [31:0] threshold = 32'(cfg.sad_threshold);
    bit [31:0] data;

    void'($value$plusargs("points=%d", points));
    cfg.rules[0] = make_rule(DIR_POS_X, 8, 0, 11, 1);
    cfg.rules[1] = make_rule(DIR_POS_X, 5, 0, 11, 1);
    cfg.rules[3] = make_rule(DIR_POS_X, 11, 0, 11, 1);
    write_config(cfg);
    queue_scene(scene, 0, 2);

    for (int point = 0; point < points; point++) begin
      realtime delta;
      int id;
      kind = point % 3;
      if (beats.size() < 3 * BEATS) begin
        queue_scene(scene, scene_time, 3);
        scene_time += 3;
      end

      if ((point / 3) % 2 == 0) begin
        // configuration snapshot: reset 0 to 44 ns after the write
        delta = 44.0 * (point / 6) / (points / 6) + 0.29 * (point % 5);
        wait_block(0, 0);
        wait_ns(200.0);
        threshold = 32'(600 + 50 * point);
        id = ahb_push(ADDR_SAD_THRESHOLD, 1, threshold);
        ahb_wait(id);
        wait_ns(delta);
      end else begin
        // event record: reset from 18 ns before to 70 ns after the last vector
        delta = 88.0 * (point / 6) / (points / 6) + 0.31 * (point % 7);
        wait_block(0, 11);
        wait_ns(delta);
      end

      if (kind != 0) begin
        first_cycle_access = 1;
        id = reset_push(ADDR_SAD_THRESHOLD, 1, 32'(cfg.sad_threshold));
      end
      case (kind)
        0: core_reset_pulse();
        1: fab_reset_pulse();
        default: both_reset_pulse();
      endcase
      if (kind != 0) begin
        ahb_wait(id);
        if (ahb_aborted.exists(id)) fail("the first transfer after a fabric reset was lost");
        write_config(cfg);
        threshold = 32'(cfg.sad_threshold);
      end
      wait_ns(300.0);
      reg_read(ADDR_SAD_THRESHOLD, data);
      if (data != threshold) fail($sformatf("SAD_THRESHOLD %0d after the reset, %0d expected", data, threshold));
      drain_log();
    end
    replace_stream();
    queue_scene(scene, 200, 3);
    settle();
    begin
      bit [31:0] status;
      wait_fab(200);
      reg_read(ADDR_STATUS, status);
      if (status[8]) fail("CFG_BUSY stuck after the handshake resets");
    end
    drain_log();
  endtask

  // AHB error responses
  task automatic test_errors();
    ofw_scene scene = pan_scene(1, 39);
    config_t cfg = reset_config();
    int ids[$];

    cfg.rules[0] = make_rule(DIR_POS_X, 8, 0, 11, 1);
    cfg.rules[3] = make_rule(DIR_POS_X, 4, 0, 11, 1);
    write_config(cfg);
    queue_scene(scene, 0, 3);
    settle();

    // the log holds four records now; no error may remove one
    other_percent = 15;
    idle_select_percent = 40;
    for (int addr = 0; addr < 64; addr++) begin
      for (int size = 0; size < 8; size++) begin
        bit [11:0] a = 12'(addr);
        if (ofw_register_model::access_error(a, 3'(size), 0) || (a != ADDR_LOG_DATA && a != ADDR_LOG_STATUS))
          ids.push_back(ahb_push(a, 0, 0, 3'(size)));
        if (ofw_register_model::access_error(a, 3'(size), 1) || a != ADDR_WAKE_CLEAR)
          ids.push_back(ahb_push(a, 1, rng.next(), 3'(size)));
      end
    end
    foreach (ids[n]) ahb_wait(ids[n]);
    ids.delete();
    for (int addr = 'h030; addr < 'h1000; addr += 'h1F4) begin
      ids.push_back(ahb_push(12'(addr), 0));
      ids.push_back(ahb_push(12'(addr), 1, rng.next()));
    end
    foreach (ids[n]) ahb_wait(ids[n]);
    write_config(cfg);
    drain_log();

    // the configuration still holds: more frames against the model
    queue_scene(scene, 3, 2);
    settle();
    drain_log();
  endtask

  // Collects the records of raw LOG_DATA reads
  task automatic read_log_burst(int count, ref record_t found[$]);
    int ids[$];
    for (int n = 0; n < count; n++) ids.push_back(ahb_push(ADDR_LOG_DATA, 0, 0, 3'd2, 0));
    foreach (ids[n]) ahb_wait(ids[n]);
    foreach (ids[n]) begin
      bit [31:0] word = ahb_data[ids[n]];
      if (word[31]) found.push_back(record_t'({word[15:8], word[17:16], word[7:0]}));
      else if (word != 0) fail($sformatf("LOG_DATA %h", word));
    end
  endtask

  // Event log: overflow, empty reads and reads while records arrive
  task automatic test_log();
    ofw_scene scene = pan_scene(1, 43);
    bit [31:0] data;
    record_t found[$];
    record_t expected[$];

    write_rules(make_rule(DIR_POS_X, 8, 0, 11, 1), make_rule(DIR_POS_X, 9, 0, 11, 1),
                make_rule(DIR_POS_X, 10, 0, 11, 1), make_rule(DIR_POS_X, 11, 0, 11, 1));

    // twelve records into eight places
    queue_scene(scene, 0, 4);
    settle();
    reg_read(ADDR_LOG_STATUS, data);
    if (data != 32'h000C_0408) fail($sformatf("LOG_STATUS %h after twelve records, 000c0408 expected", data));
    drain_log();
    reg_read(ADDR_LOG_DATA, data);
    reg_read(ADDR_LOG_STATUS, data);

    // reads while a frame's records arrive, with room in the log: every
    // record shows once, in order
    queue_scene(scene, 4, 1);
    wait_block(0, 11);
    drain_active = 1;
    found.delete();
    read_log_burst(48, found);
    wait_ns(400.0);
    read_log_burst(9, found);
    expected = log_model.entries;
    if (!same_records(found, expected))
      fail($sformatf("%0d records read while they arrived, %0d produced", found.size(), expected.size()));
    log_model.entries.delete();
    drain_active = 0;
    reg_read(ADDR_LOG_STATUS, data);

    // the same with a full log: a read frees a place, so a record that meets
    // it is stored, and only a record that finds the log full is dropped
    queue_scene(scene, 5, 3);
    wait_block(15, 11);
    wait_block(15, 11);
    wait_block(0, 11);
    drain_active = 1;
    begin
      record_t older[$] = log_model.entries;
      int dropped_before = log_model.dropped;
      int received_before = log_model.received;
      int next = 0;
      found.delete();
      read_log_burst(48, found);
      wait_ns(400.0);
      read_log_burst(9, found);
      if (older.size() != LOG_DEPTH) fail($sformatf("log held %0d records before the burst", older.size()));
      for (int n = 0; n < LOG_DEPTH && n < found.size(); n++)
        if (found[n] != older[n]) fail($sformatf("record %0d of a full log differs", n));
      for (int n = LOG_DEPTH; n < found.size(); n++) begin
        while (next < last_records.size() && last_records[next] != found[n]) next++;
        if (next >= last_records.size()) fail($sformatf("record %s read from a full log was never produced",
                                                        record_text(found[n])));
        next++;
      end
      reg_read(ADDR_LOG_STATUS, data, 0);
      if (found.size() < LOG_DEPTH) fail($sformatf("%0d records read from a full log", found.size()));
      else if (int'(data[15:8]) != dropped_before + LOG_DEPTH + last_records.size() - found.size() ||
               int'(data[23:16]) != (received_before + last_records.size()) % 256 || data[3:0] != 0)
        fail($sformatf("LOG_STATUS %h after %0d of %0d records were read from a full log", data, found.size(),
                       LOG_DEPTH + last_records.size()));
      note($sformatf("full log: %0d of %0d arriving records stored", found.size() - LOG_DEPTH, last_records.size()));
      log_model.entries.delete();
      log_model.dropped = data[15:8];
      log_model.received = data[23:16];
    end
    drain_active = 0;
    settle();
    drain_log();
  endtask

  // Stream error cases and back-pressure
  task automatic test_edges();
    ofw_scene scene = pan_scene(1, 45);
    ofw_sprite sprite;

    sprite = new(0, 20, 16, 60, 0, 1, TEXTURE, 46);
    scene.add(sprite);
    sprite = new(120, 30, 8, 50, -1, 0, TEXTURE, 47);
    scene.add(sprite);
    write_rules(make_rule(DIR_POS_X, 8, 0, 11, 1), make_rule(DIR_NEG_X, 15, 0, 11, 1),
                make_rule(DIR_POS_Y, 4, 0, 1, 1), rule_off());
    service_enabled = 1;

    // beats before the first pix_sof
    scene.render(0, frame_buffer);
    queue_beats(600, 899, 0);
    queue_scene(scene, 0, 3);

    // early pix_sof at beat 700 and at beat 1,535, and two in a row
    scene.render(3, frame_buffer);
    queue_beats(0, 699, 1);
    queue_scene(scene, 4, 2);
    scene.render(6, frame_buffer);
    queue_beats(0, BEATS - 2, 1);
    queue_beats(0, 0, 1);
    queue_scene(scene, 7, 2);

    // beats past 1,536, then a frame that is only a reference
    scene.render(9, frame_buffer);
    queue_beats(0, BEATS + 39, 1);
    queue_scene(scene, 10, 2);
    settle();
    if (intake.dropped_frames != 3) fail($sformatf("model dropped %0d frames, 3 planned", intake.dropped_frames));

    // back-pressure: random gaps, then full rate again
    gap_percent = 35;
    queue_scene(scene, 12, 3);
    settle();
    gap_percent = 0;
    queue_scene(scene, 15, 3);
    settle();

    // A flat black area, then the same area white: blocks well inside it
    // find SAD 16,320 at every offset, and those on its rim fall in between.
    // Three white pixels in the black area each leave one best candidate of
    // SAD 16,065, at dy -4 for block (6,5), dy -2 for (7,7) and dy 3 for
    // (8,5), so high SADs also come through tiles other than dy 0. The
    // threshold sits just above 16,320, so those blocks move only if its top
    // bit reaches the vote.
    begin
      ofw_scene dark = still_scene(73);
      ofw_scene bright = still_scene(73);
      reg_write(ADDR_SAD_THRESHOLD, 16321);
      sprite = new(32, 24, 56, 48, 0, 0, FLAT, 74, 0);
      dark.add(sprite);
      sprite = new(32, 24, 56, 48, 0, 0, FLAT, 74, 255);
      bright.add(sprite);
      dark.render(0, frame_buffer);
      frame_buffer[36][8 * 50 +: 8] = 8'd255;
      frame_buffer[54][8 * 60 +: 8] = 8'd255;
      frame_buffer[50][8 * 66 +: 8] = 8'd255;
      queue_beats(0, BEATS - 1, 1);
      queue_scene(bright, 0, 1);
      settle();
      if (high_sad_vectors < 12) fail($sformatf("only %0d vectors with a SAD of 8,192 or more", high_sad_vectors));
      if (high_sad_moving == 0) fail("no moving block with a SAD of 8,192 or more");
    end
  endtask

  // Test selection

  initial begin
    read_settings();
    note($sformatf("test %s, seed %0d, core %0.3f ns, fabric %0.3f ns from %0.2f ns, NUM_DX %0d", test_name, seed,
                   core_period, fab_period, fab_offset, SEARCH_DX));
    power_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "rules": test_rules();
      "wake": begin
        test_wake();
        test_clear_sweep();
      end
      "clear_sweep": test_clear_sweep();
      "config": test_config();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "both_resets": test_both_resets();
      "handshake_resets": test_handshake_resets();
      "errors": test_errors();
      "log": test_log();
      "edges": test_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    service_enabled = 0;
    settle();
    drain_log();
    if (wake_check_due >= 0) begin
      wait_ns(250.0);
    end
    if (vectors_seen != BLOCKS * retired_frames && test_name != "config" && core_resets == 0)
      fail($sformatf("%0d vectors for %0d frames", vectors_seen, retired_frames));
    note($sformatf("%0d beats, %0d frames searched, %0d vectors, %0d records from the log, %0d wake checks",
                   accepted_beats, retired_frames, vectors_seen, records_checked, wake_checks));
    note($sformatf("%0d core resets, %0d fabric resets, %0d clears", core_resets, fab_resets, clears_written));
    finish_bench();
  end

endmodule
