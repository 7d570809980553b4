// Vector store of the vote. Offsets of three block rows sit in slots by % 3,
// and a read returns the 3x3 neighbourhood of one block, registered. Only the
// voted block needs its SAD, and votes follow arrivals in raster order, so
// SADs go through a FIFO instead of the slots. A vote trails its own arrival
// by at most 18 arrivals, which sets the depth.
module ofw_vote_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [3:0]   write_bx,
  input  logic [3:0]   write_by,
  input  logic [4:0]   write_dx,
  input  logic [2:0]   write_dy,
  input  logic [13:0]  write_sad,
  input  logic         read_valid,
  input  logic [3:0]   read_bx,
  input  logic [3:0]   read_by,
  output logic [71:0]  window,       // {dx, dy} at [8*(3*row + column) +: 8], row 0 above, column 0 left
  output logic [3:0]   window_edge,  // {below, above, right, left} neighbour inside the frame
  output logic [13:0]  window_sad
);

  localparam int SadDepth = 18;

  function automatic logic [1:0] slot_of(input logic [3:0] by);
    slot_of = 2'(by % 4'd3);
  endfunction

  logic reset;

  assign reset = ~rst_n;

  // Offset slots
  logic [1:0] write_slot;
  logic [7:0] vector [3][16];

  assign write_slot = slot_of(write_by);

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar c = 0; c < 16; c++) begin : g_column
      logic       entry_clk;
      logic [7:0] entry;

      ofw_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_valid & (write_slot == 2'(s)) & (write_bx == 4'(c))),
        .reset     (reset),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry <= {write_dx, write_dy};

      assign vector[s][c] = entry;
    end
  end

  // SAD FIFO
  logic [4:0]  sad_write;
  logic [4:0]  sad_read;
  logic [13:0] sad_entry [SadDepth];

  for (genvar e = 0; e < SadDepth; e++) begin : g_sad
    logic        entry_clk;
    logic [13:0] entry;

    ofw_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & (sad_write == 5'(e))),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= write_sad;

    assign sad_entry[e] = entry;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      sad_write <= '0;
      sad_read  <= '0;
    end else begin
      if (write_valid)
        sad_write <= (sad_write == 5'(SadDepth - 1)) ? 5'd0 : sad_write + 5'd1;
      if (read_valid)
        sad_read <= (sad_read == 5'(SadDepth - 1)) ? 5'd0 : sad_read + 5'd1;
    end

  // Neighbourhood read
  logic [1:0] middle_slot;
  logic [1:0] row_slot [3];
  logic [3:0] column   [3];
  logic [7:0] read_vector [3][3];

  assign middle_slot = slot_of(read_by);
  assign row_slot[0] = (middle_slot == 2'd0) ? 2'd2 : middle_slot - 2'd1;
  assign row_slot[1] = middle_slot;
  assign row_slot[2] = (middle_slot == 2'd2) ? 2'd0 : middle_slot + 2'd1;

  assign column[0] = read_bx - 4'd1;
  assign column[1] = read_bx;
  assign column[2] = read_bx + 4'd1;

  logic [7:0] slot_vector [3][3];

  // Columns first, then slots to rows, to keep the select narrow
  always_comb
    for (int s = 0; s < 3; s++)
      for (int c = 0; c < 3; c++)
        slot_vector[s][c] = vector[s][column[c]];

  always_comb
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++)
        read_vector[r][c] = slot_vector[row_slot[r]][c];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++)
        window[8*(3*r + c) +: 8] <= read_vector[r][c];
    window_edge <= {read_by != 4'd11, read_by != 4'd0, read_bx != 4'd15, read_bx != 4'd0};
    window_sad  <= sad_entry[sad_read];
  end

endmodule
