// Line rules of the vote. Each voted block is tested against the four rules as
// it leaves the buffer, a moving block adds to the counts of the rules it has
// crossed, and after the frame's last vote the rules that reached their
// minimum fire together. Counts clear at the first vote of a frame.
module ofw_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] rules,         // rule n at [24n +: 24], RULEn register layout
  input  logic        clear,
  input  logic        vote_valid,
  input  logic        vote_last,
  input  logic [3:0]  vote_bx,
  input  logic [3:0]  vote_by,
  input  logic [4:0]  vote_dx,
  input  logic [2:0]  vote_dy,
  input  logic        moving,        // one cycle after vote_valid
  output logic        fire_valid,
  output logic [3:0]  fire_rules,
  output logic [31:0] fire_count
);

  // The offset points back to where the content stood, so motion to +x has
  // dx below zero. A block counts when it now lies beyond the line and its
  // content stood before it. At NUM_DX 18 and 20 this can be the second
  // column past the line, for an offset of 9 or 10 pixels.
  function automatic logic crossed(input logic [2:0] mode, input logic [11:0] place,
                                   input logic [3:0] bx, input logic [3:0] by,
                                   input logic [4:0] dx, input logic [2:0] dy);
    logic              enable;
    logic [1:0]        direction;
    logic [3:0]        line;
    logic [3:0]        span_low;
    logic [3:0]        span_high;
    logic [3:0]        along;
    logic              in_span;
    logic signed [8:0] line_edge;
    logic signed [8:0] block_x;
    logic signed [8:0] block_y;
    logic signed [8:0] offset_x;
    logic signed [8:0] offset_y;
    logic              beyond;

    {direction, enable}         = mode;
    {span_high, span_low, line} = place;
    along     = direction[1] ? bx : by;
    in_span   = (along >= span_low) & (along <= span_high);
    line_edge = signed'({2'b00, line, 3'b000});
    block_x   = signed'({2'b00, bx, 3'b000});
    block_y   = signed'({2'b00, by, 3'b000});
    offset_x  = 9'(signed'(dx));
    offset_y  = 9'(signed'(dy));
    case (direction)
      2'd0:    beyond = (block_x >= line_edge) & (block_x + offset_x < line_edge);
      2'd1:    beyond = (block_x + 9'sd8 <= line_edge) & (block_x + 9'sd8 + offset_x > line_edge);
      2'd2:    beyond = (block_y >= line_edge) & (block_y + offset_y < line_edge);
      default: beyond = (block_y + 9'sd8 <= line_edge) & (block_y + 9'sd8 + offset_y > line_edge);
    endcase
    crossed = enable & in_span & beyond;
  endfunction

  // Crossing test
  logic [3:0] crossing;
  logic       crossing_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      crossing      <= '0;
      crossing_last <= 1'b0;
    end else begin
      for (int n = 0; n < 4; n++)
        crossing[n] <= vote_valid & crossed(rules[24*n +: 3], rules[24*n + 4 +: 12], vote_bx, vote_by, vote_dx, vote_dy);
      crossing_last <= vote_valid & vote_last;
    end

  // Moving blocks that crossed
  logic [3:0] hit;
  logic       hit_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      hit      <= '0;
      hit_last <= 1'b0;
    end else begin
      hit      <= crossing & {4{moving}};
      hit_last <= crossing_last;
    end

  // Counts, saturating at 255
  logic [7:0] count [4];
  logic       count_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      for (int n = 0; n < 4; n++)
        count[n] <= '0;
      count_last <= 1'b0;
    end else begin
      for (int n = 0; n < 4; n++)
        if (clear)
          count[n] <= '0;
        else if (hit[n] & (count[n] != 8'hFF))
          count[n] <= count[n] + 8'd1;
      count_last <= hit_last;
    end

  // Firing, MIN_COUNT of zero acts as one
  always_ff @(posedge clk)
    if (!rst_n) begin
      fire_valid <= 1'b0;
      fire_rules <= '0;
    end else begin
      fire_valid <= count_last;
      for (int n = 0; n < 4; n++)
        fire_rules[n] <= count_last & rules[24*n] & (count[n] != 8'd0) & (count[n] >= rules[24*n + 16 +: 8]);
    end

  always_comb
    for (int n = 0; n < 4; n++)
      fire_count[8*n +: 8] = count[n];

endmodule
