// Core side of the crossings to the fabric clock. It takes configuration
// snapshots and wake clears under their handshakes, holds the wake state, and
// queues the event records of a firing for the fabric side's log. A clear
// carries the fabric side's RECEIVED count and acts only if that equals the
// number of records produced here, so it never hides a firing still in flight.
module ofw_core_cross (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         fab_rst_int_n,
  input  logic         cfg_req,
  input  logic [114:0] cfg_data,       // {rules[95:0], min_agree[3:0], sad_threshold[13:0], vec_en}
  output logic         cfg_ack,
  input  logic         clear_req,
  input  logic [7:0]   clear_count,
  output logic         clear_ack,
  output logic         record_req,
  output logic [17:0]  record_data,    // {rule[1:0], frame[7:0], count[7:0]}
  input  logic         record_ack,
  input  logic         fire_valid,
  input  logic [3:0]   fire_rules,
  input  logic [7:0]   fire_frame,
  input  logic [31:0]  fire_count,
  output logic         cfg_vec_en,
  output logic [13:0]  cfg_sad_threshold,
  output logic [3:0]   cfg_min_agree,
  output logic [95:0]  cfg_rules,
  output logic         wake_irq,
  output logic [3:0]   wake_rules
);

  logic reset;

  assign reset = ~rst_n;

  // Fabric reset as seen here
  logic fab_released;

  ofw_sync #(.WIDTH(1)) u_fab_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_rst_int_n),
    .q     (fab_released)
  );

  // Configuration snapshot
  logic         cfg_capture;
  logic         cfg_clk;
  logic [114:0] cfg_held;
  logic         cfg_loaded;

  ofw_handshake_rx u_cfg_rx (
    .clk     (clk),
    .rst_n   (rst_n),
    .accept  (fab_released),
    .req     (cfg_req),
    .ack     (cfg_ack),
    .capture (cfg_capture)
  );

  ofw_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_capture),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk)
    cfg_held <= cfg_data;

  always_ff @(posedge clk)
    if (!rst_n)
      cfg_loaded <= 1'b0;
    else if (cfg_capture)
      cfg_loaded <= 1'b1;

  // Reset values until the first snapshot after a core reset
  assign cfg_vec_en        = cfg_held[0] | ~cfg_loaded;
  assign cfg_sad_threshold = cfg_loaded ? cfg_held[14:1] : 14'h0400;
  assign cfg_min_agree     = cfg_loaded ? cfg_held[18:15] : 4'd2;
  assign cfg_rules         = cfg_loaded ? cfg_held[114:19] : 96'd0;

  // Record queue, filled in rule order
  logic [17:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [3:0]  fired;
  logic [1:0]  rank [4];
  logic [3:0]  enter;
  logic [2:0]  entered;
  logic [3:0]  slot_write;
  logic [17:0] slot_data [4];

  assign fired = fire_rules & {4{fire_valid}};

  always_comb begin
    entered = '0;
    for (int r = 0; r < 4; r++) begin
      rank[r]  = 2'(entered);
      enter[r] = fired[r] & ({1'b0, rank[r]} < 3'd4 - queue_count);
      entered  = entered + 3'(enter[r]);
    end
  end

  always_comb
    for (int j = 0; j < 4; j++) begin
      slot_write[j] = 1'b0;
      slot_data[j]  = '0;
      for (int r = 0; r < 4; r++)
        if (enter[r] & (queue_write + rank[r] == 2'(j))) begin
          slot_write[j] = 1'b1;
          slot_data[j]  = {2'(r), fire_frame, fire_count[8*r +: 8]};
        end
    end

  for (genvar j = 0; j < 4; j++) begin : g_queue
    logic        entry_clk;
    logic [17:0] entry;

    ofw_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[j]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= slot_data[j];

    assign queue[j] = entry;
  end

  // Record transfer
  logic record_start;
  logic record_done;
  logic record_idle;

  assign record_start = record_idle & (queue_count != 3'd0) & rst_n;

  ofw_handshake_tx u_record_tx (
    .clk   (clk),
    .rst_n (rst_n),
    .start (record_start),
    .ack   (record_ack),
    .req   (record_req),
    .done  (record_done),
    .idle  (record_idle)
  );

  // Held through a core reset, so a transfer cut by the reset never sees it change
  always_ff @(posedge clk)
    if (record_start)
      record_data <= queue[queue_read];

  always_ff @(posedge clk)
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + entered[1:0];
      queue_read  <= queue_read + 2'(record_start);
      queue_count <= queue_count + entered - 3'(record_start);
    end

  // Records produced, as the fabric side will count them
  logic [7:0] produced;

  always_ff @(posedge clk)
    if (!rst_n)
      produced <= '0;
    else if (!fab_released)
      produced <= 8'(queue_count) + 8'(record_req) + 8'(entered) - 8'(record_done);
    else
      produced <= produced + 8'(entered);

  // Wake clear
  logic       clear_capture;
  logic       clear_check;
  logic [7:0] clear_held;
  logic       clear_hit;

  ofw_handshake_rx u_clear_rx (
    .clk     (clk),
    .rst_n   (rst_n),
    .accept  (fab_released),
    .req     (clear_req),
    .ack     (clear_ack),
    .capture (clear_capture)
  );

  always_ff @(posedge clk)
    if (clear_capture)
      clear_held <= clear_count;

  always_ff @(posedge clk)
    if (!rst_n)
      clear_check <= 1'b0;
    else
      clear_check <= clear_capture;

  assign clear_hit = clear_check & (clear_held == produced);

  // Wake state, a firing in the cycle of a clear wins
  logic [3:0] wake_next;

  assign wake_next = (clear_hit ? 4'd0 : wake_rules) | fired;

  always_ff @(posedge clk)
    if (!rst_n) begin
      wake_rules <= '0;
      wake_irq   <= 1'b0;
    end else begin
      wake_rules <= wake_next;
      wake_irq   <= |wake_next;
    end

endmodule
