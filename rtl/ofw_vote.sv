// Coherence vote, line rules and vector port. Winning vectors are stored as
// they arrive, and block (bx, by) is voted once (min(bx+1, 15), by+1) has
// arrived, or right after the frame's last block for row 11, one vote a cycle
// in raster order. The configuration taken at a search start is switched in
// at that frame's first vote, so the tail of the previous frame keeps its own.
module ofw_vote (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        win_valid,
  input  logic [3:0]  win_bx,
  input  logic [3:0]  win_by,
  input  logic [4:0]  win_dx,
  input  logic [2:0]  win_dy,
  input  logic [13:0] win_sad,
  input  logic        frame_start,
  input  logic [7:0]  frame_number,
  input  logic        cfg_vec_en,
  input  logic [13:0] cfg_sad_threshold,
  input  logic [3:0]  cfg_min_agree,
  input  logic [95:0] cfg_rules,          // rule n at [24n +: 24], RULEn register layout
  output logic        vec_valid,
  output logic [3:0]  vec_bx,
  output logic [3:0]  vec_by,
  output logic [4:0]  vec_dx,
  output logic [2:0]  vec_dy,
  output logic [13:0] vec_sad,
  output logic        vec_moving,
  output logic        fire_valid,
  output logic [3:0]  fire_rules,
  output logic [7:0]  fire_frame,
  output logic [31:0] fire_count
);

  localparam int ConfigBits = 8 + 1 + 14 + 4 + 96;

  logic reset;

  assign reset = ~rst_n;

  // Vote order
  logic [7:0] vote_next;
  logic [7:0] vote_limit;
  logic [7:0] arrival_limit;
  logic       vote_issue;
  logic       vote_first;
  logic       vote_last;

  always_comb
    if (win_bx == 4'd15)
      arrival_limit = (win_by == 4'd11) ? 8'd192 : {win_by, 4'd0};
    else
      arrival_limit = {win_by - 4'd1, win_bx};

  assign vote_issue = vote_next < vote_limit;
  assign vote_first = vote_next == 8'd0;
  assign vote_last  = vote_next == 8'd191;

  always_ff @(posedge clk)
    if (!rst_n) begin
      vote_next  <= '0;
      vote_limit <= '0;
    end else begin
      if (vote_issue)
        vote_next <= vote_last ? 8'd0 : vote_next + 8'd1;
      if (vote_issue & vote_last)
        vote_limit <= '0;
      else if (win_valid & (win_bx != 4'd0) & (win_by != 4'd0))
        vote_limit <= arrival_limit;
    end

  // Configuration, taken at the search start and used from the first vote
  logic                  pending_clk;
  logic                  active_clk;
  logic [ConfigBits-1:0] pending;
  logic [ConfigBits-1:0] active;

  ofw_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (frame_start),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk)
    pending <= {frame_number, cfg_vec_en, cfg_sad_threshold, cfg_min_agree, cfg_rules};

  ofw_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (vote_issue & vote_first),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk)
    active <= pending;

  logic [7:0]  active_frame;
  logic        active_vec_en;
  logic [13:0] active_threshold;
  logic [3:0]  active_min_agree;
  logic [95:0] active_rules;

  assign {active_frame, active_vec_en, active_threshold, active_min_agree, active_rules} = active;

  // Neighbourhood read
  logic [71:0] window;
  logic [3:0]  window_edge;
  logic [13:0] window_sad;
  logic        read_valid;
  logic        read_last;
  logic [3:0]  read_bx;
  logic [3:0]  read_by;

  ofw_vote_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .write_valid (win_valid),
    .write_bx    (win_bx),
    .write_by    (win_by),
    .write_dx    (win_dx),
    .write_dy    (win_dy),
    .write_sad   (win_sad),
    .read_valid  (vote_issue),
    .read_bx     (vote_next[3:0]),
    .read_by     (vote_next[7:4]),
    .window      (window),
    .window_edge (window_edge),
    .window_sad  (window_sad)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= vote_issue;

  always_ff @(posedge clk) begin
    read_last <= vote_last;
    read_bx   <= vote_next[3:0];
    read_by   <= vote_next[7:4];
  end

  // Agreement with each in-frame neighbour
  logic [4:0] center_dx;
  logic [2:0] center_dy;
  logic [8:0] in_frame;
  logic [7:0] agree_next;

  assign {center_dx, center_dy} = window[8*4 +: 8];

  always_comb begin
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++)
        in_frame[3*r + c] = (r != 0 | window_edge[2]) & (r != 2 | window_edge[3])
                        & (c != 0 | window_edge[0]) & (c != 2 | window_edge[1]);
    for (int n = 0; n < 8; n++) begin
      logic [3:0] place;
      logic [5:0] dx_step;
      logic [3:0] dy_step;

      place         = (n < 4) ? 4'(n) : 4'(n + 1);
      dx_step       = {window[8*place + 7], window[8*place + 3 +: 5]} - {center_dx[4], center_dx};
      dy_step       = {window[8*place + 2], window[8*place +: 3]} - {center_dy[2], center_dy};
      agree_next[n] = in_frame[place] & ((dx_step == 6'd0) | (dx_step == 6'd1) | (dx_step == 6'h3F))
                    & ((dy_step == 4'd0) | (dy_step == 4'd1) | (dy_step == 4'hF));
    end
  end

  logic        agree_valid;
  logic [7:0]  agree;
  logic        sad_below;
  logic [3:0]  agree_bx;
  logic [3:0]  agree_by;
  logic [4:0]  agree_dx;
  logic [2:0]  agree_dy;
  logic [13:0] agree_sad;

  always_ff @(posedge clk)
    if (!rst_n)
      agree_valid <= 1'b0;
    else
      agree_valid <= read_valid;

  always_ff @(posedge clk) begin
    agree     <= agree_next;
    sad_below <= window_sad < active_threshold;
    agree_bx  <= read_bx;
    agree_by  <= read_by;
    agree_dx  <= center_dx;
    agree_dy  <= center_dy;
    agree_sad <= window_sad;
  end

  // Moving decision and vector port
  logic [3:0] agree_count;
  logic       moving;
  logic       show;

  always_comb begin
    agree_count = '0;
    for (int n = 0; n < 8; n++)
      agree_count = agree_count + 4'(agree[n]);
  end

  assign moving = sad_below & (agree_count >= active_min_agree);
  assign show   = agree_valid & active_vec_en;

  always_ff @(posedge clk)
    if (!rst_n) begin
      vec_valid  <= 1'b0;
      vec_bx     <= '0;
      vec_by     <= '0;
      vec_dx     <= '0;
      vec_dy     <= '0;
      vec_sad    <= '0;
      vec_moving <= 1'b0;
    end else begin
      vec_valid  <= show;
      vec_bx     <= show ? agree_bx : 4'd0;
      vec_by     <= show ? agree_by : 4'd0;
      vec_dx     <= show ? agree_dx : 5'd0;
      vec_dy     <= show ? agree_dy : 3'd0;
      vec_sad    <= show ? agree_sad : 14'd0;
      vec_moving <= show & moving;
    end

  // Rules
  ofw_rules u_rules (
    .clk        (clk),
    .rst_n      (rst_n),
    .rules      (active_rules),
    .clear      (vote_issue & vote_first),
    .vote_valid (read_valid),
    .vote_last  (read_last),
    .vote_bx    (read_bx),
    .vote_by    (read_by),
    .vote_dx    (center_dx),
    .vote_dy    (center_dy),
    .moving     (moving),
    .fire_valid (fire_valid),
    .fire_rules (fire_rules),
    .fire_count (fire_count)
  );

  assign fire_frame = active_frame;

endmodule
