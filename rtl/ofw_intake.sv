// Pixel stream intake. We count beats and handle the frame errors at the port,
// so pix_ready can fall right after a frame's last beat. Each beat then passes
// one register before it lands in the low or high half of a word, which keeps
// the port's input delay off the SRAM pins. A word is written into the
// incoming slot one cycle after its odd beat reaches the beat register.
module ofw_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [63:0]  pix_data,
  output logic         pix_ready,

  input  logic         slot_free,
  output logic         frame_done,
  output logic         frame_drop,

  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  typedef enum logic [1:0] {
    WAIT_SOF = 2'd0,
    RECEIVE  = 2'd1,
    FULL     = 2'd2
  } intake_state_t;

  logic reset;

  assign reset = !rst_n;

  intake_state_t state;
  logic          ready;
  logic [3:0]    column;
  logic [4:0]    line;
  logic [2:0]    bank;

  logic accept;
  logic start;
  logic frame_beat;
  logic last_beat;
  logic discard;

  // The intake's reset, a register, gates the ready register, so pix_ready
  // falls at the edge that asserts it.
  assign pix_ready = ready & rst_n;

  // beat classes
  assign accept = pix_valid & ready;
  assign start = accept & pix_sof;
  assign frame_beat = accept & !pix_sof & (state == RECEIVE);
  assign discard = accept & !pix_sof & (state == WAIT_SOF);
  assign last_beat = frame_beat & (column == 4'd15) & (line == 5'd31) & bank[2];

  // frame state and handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_SOF;
      ready <= 1'b1;
    end else if (start) begin
      state <= RECEIVE;
    end else if (last_beat) begin
      state <= FULL;
      ready <= 1'b0;
    end else if (slot_free) begin
      state <= WAIT_SOF;
      ready <= 1'b1;
    end
  end

  // beat position, column in the row, row / 3 and row % 3
  always_ff @(posedge clk) begin
    if (reset) begin
      column <= 4'd0;
      line <= 5'd0;
      bank <= 3'b001;
    end else if (start) begin
      column <= 4'd1;
      line <= 5'd0;
      bank <= 3'b001;
    end else if (frame_beat) begin
      column <= column + 4'd1;
      if (column == 4'd15) begin
        bank <= {bank[1:0], bank[2]};
        if (bank[2])
          line <= line + 5'd1;
      end
    end
  end

  // An early pix_sof and a beat past the frame's end both clear reference-valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      frame_done <= last_beat;
      frame_drop <= (start & (state == RECEIVE)) | discard;
    end
  end

  // beat register
  // The gate follows ready, a register, and not the accepted beat: pix_valid
  // comes late in the cycle and the gate's clock early on the tree. The
  // register then also loads beats that are not taken, but its only users,
  // the word halves, read it in the cycle right after an accepted beat.
  logic        beat_clk;
  logic [63:0] beat_data;
  logic        beat_low;

  ofw_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (ready),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_low <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      beat_low <= start | (frame_beat & !column[0]);
      write_valid <= frame_beat & column[0];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {line, column[3:1]};
    write_bank <= bank;
  end

  // word halves
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_half;
  logic [63:0] high_half;

  ofw_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (beat_low),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  ofw_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (write_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    high_half <= beat_data;
  end

  assign write_data = {high_half, low_half};

endmodule
