// AHB-Lite register file on the fabric clock. Configuration writes mark the
// registers for sending, and a copy crosses to the core as one snapshot. Wake
// clears and event records have their own handshakes. An address phase taken
// while the internal reset is still asserted waits in its data phase and is
// performed once the reset has released.
module ofw_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         core_rst_int_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         cfg_req,
  output logic [114:0] cfg_data,       // {rules[95:0], min_agree[3:0], sad_threshold[13:0], vec_en}
  input  logic         cfg_ack,
  output logic         clear_req,
  output logic [7:0]   clear_count,
  input  logic         clear_ack,
  input  logic         record_req,
  input  logic [17:0]  record_data,    // {rule[1:0], frame[7:0], count[7:0]}
  output logic         record_ack,
  input  logic         wake_irq,
  input  logic [3:0]   wake_rules
);

  localparam logic [3:0] WordId         = 4'd0;
  localparam logic [3:0] WordCtrl       = 4'd1;
  localparam logic [3:0] WordThreshold  = 4'd2;
  localparam logic [3:0] WordMinAgree   = 4'd3;
  localparam logic [3:0] WordRule       = 4'd4;
  localparam logic [3:0] WordStatus     = 4'd8;
  localparam logic [3:0] WordWakeClear  = 4'd9;
  localparam logic [3:0] WordLogData    = 4'd10;
  localparam logic [3:0] WordLogStatus  = 4'd11;

  logic reset;

  assign reset = ~rst_n;

  // Core reset and wake state, synchronized
  logic       core_released;
  logic       status_irq;
  logic [3:0] status_rules;

  ofw_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_int_n),
    .q     (core_released)
  );

  ofw_sync #(.WIDTH(5)) u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({wake_rules, wake_irq}),
    .q     ({status_rules, status_irq})
  );

  // Address phase, without reset
  logic       address_error;
  logic       address_read_only;
  logic       phase_valid;
  logic       phase_write;
  logic       phase_error;
  logic [3:0] phase_word;

  assign address_read_only = (ahb_haddr[5:2] == WordId) | (ahb_haddr[5:2] == WordStatus)
                           | (ahb_haddr[5:2] == WordLogData) | (ahb_haddr[5:2] == WordLogStatus);
  assign address_error     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | (ahb_haddr >= 12'h030)
                           | (ahb_hwrite & address_read_only);

  always_ff @(posedge clk)
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_error <= address_error;
      phase_word  <= ahb_haddr[5:2];
    end

  // Data phase
  logic active;
  logic error_first;
  logic error_second;
  logic perform;
  logic write;
  logic read;

  assign active      = phase_valid & rst_n;
  assign error_first = active & phase_error & ~error_second;
  assign perform     = active & ~phase_error & ahb_hready;
  assign write       = perform & phase_write;
  assign read        = active & ~phase_error & ~phase_write;

  always_ff @(posedge clk)
    if (!rst_n)
      error_second <= 1'b0;
    else
      error_second <= error_first;

  assign ahb_hreadyout = ~(phase_valid & ~rst_n) & ~error_first;
  assign ahb_hresp     = error_first | error_second;

  // Configuration registers
  logic        vec_en;
  logic [13:0] sad_threshold;
  logic [3:0]  min_agree;
  logic [23:0] rule [4];
  logic [6:0]  config_write;
  logic [6:0]  config_clk;

  for (genvar k = 0; k < 7; k++) begin : g_config_gate
    assign config_write[k] = write & (phase_word == WordCtrl + 4'(k));

    ofw_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write[k]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (config_clk[k])
    );
  end

  always_ff @(posedge config_clk[0])
    if (!rst_n)
      vec_en <= 1'b1;
    else
      vec_en <= ahb_hwdata[0];

  always_ff @(posedge config_clk[1])
    if (!rst_n)
      sad_threshold <= 14'h0400;
    else
      sad_threshold <= ahb_hwdata[13:0];

  always_ff @(posedge config_clk[2])
    if (!rst_n)
      min_agree <= 4'd2;
    else
      min_agree <= ahb_hwdata[3:0];

  for (genvar n = 0; n < 4; n++) begin : g_rule
    logic [23:0] value;

    always_ff @(posedge config_clk[3 + n])
      if (!rst_n)
        value <= '0;
      else
        value <= {ahb_hwdata[23:4], 1'b0, ahb_hwdata[2:0]};

    assign rule[n] = value;
  end

  // Snapshot to the core
  logic dirty;
  logic take;
  logic cfg_idle;
  logic snapshot_clk;

  assign take = dirty & cfg_idle & core_released;

  always_ff @(posedge clk)
    if (!rst_n)
      dirty <= 1'b1;
    else
      dirty <= (|config_write) | ~core_released | (dirty & ~take);

  ofw_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk)
    cfg_data <= {rule[3], rule[2], rule[1], rule[0], min_agree, sad_threshold, vec_en};

  ofw_handshake_tx u_cfg_tx (
    .clk   (clk),
    .rst_n (rst_n),
    .start (take),
    .ack   (cfg_ack),
    .req   (cfg_req),
    .done  (),
    .idle  (cfg_idle)
  );

  // Event log
  logic        arrival;
  logic        pop;
  logic [17:0] log_head;
  logic [3:0]  log_level;
  logic [7:0]  log_dropped;
  logic [7:0]  log_received;

  ofw_handshake_rx u_record_rx (
    .clk     (clk),
    .rst_n   (rst_n),
    .accept  (core_released),
    .req     (record_req),
    .ack     (record_ack),
    .capture (arrival)
  );

  assign pop = perform & ~phase_write & (phase_word == WordLogData) & (log_level != 4'd0);

  ofw_event_log u_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_released (core_released),
    .arrival       (arrival),
    .record_data   (record_data),
    .pop           (pop),
    .head          (log_head),
    .level         (log_level),
    .dropped       (log_dropped),
    .received      (log_received)
  );

  // Wake clear. Each write takes RECEIVED one cycle after it; a write during
  // a clear in flight sends its count after that clear.
  logic       clear_write;
  logic       clear_written;
  logic [7:0] clear_received;
  logic       clear_wanted;
  logic       clear_start;
  logic       clear_idle;

  assign clear_write = write & (phase_word == WordWakeClear);
  assign clear_start = clear_wanted & clear_idle;

  always_ff @(posedge clk)
    if (!rst_n) begin
      clear_written <= 1'b0;
      clear_wanted <= 1'b0;
    end else begin
      clear_written <= clear_write;
      clear_wanted <= clear_write | (clear_wanted & ~clear_start);
    end

  // count of the latest write
  always_ff @(posedge clk)
    if (clear_written)
      clear_received <= log_received;

  always_ff @(posedge clk)
    if (clear_start)
      clear_count <= clear_written ? log_received : clear_received;

  ofw_handshake_tx u_clear_tx (
    .clk   (clk),
    .rst_n (rst_n),
    .start (clear_start),
    .ack   (clear_ack),
    .req   (clear_req),
    .done  (),
    .idle  (clear_idle)
  );

  // Read data
  logic [31:0] read_data;

  always_comb
    case (phase_word)
      WordId:        read_data = 32'h4F46_5701;
      WordCtrl:      read_data = {31'd0, vec_en};
      WordThreshold: read_data = {18'd0, sad_threshold};
      WordMinAgree:  read_data = {28'd0, min_agree};
      WordRule:      read_data = {8'd0, rule[0]};
      WordRule + 1:  read_data = {8'd0, rule[1]};
      WordRule + 2:  read_data = {8'd0, rule[2]};
      WordRule + 3:  read_data = {8'd0, rule[3]};
      WordStatus:    read_data = {23'd0, dirty | cfg_req, 3'd0, status_rules, status_irq};
      WordLogData:   read_data = (log_level != 4'd0) ? {1'b1, 13'd0, log_head} : 32'd0;
      WordLogStatus: read_data = {8'd0, log_received, log_dropped, 4'd0, log_level};
      default:       read_data = 32'd0;
    endcase

  assign ahb_hrdata = read ? read_data : 32'd0;

endmodule
