// Best lane of a block, the winner of each group of four adjacent lanes at
// edge 7 and the winner of the groups at edge 8. A lane wins on the lowest
// SAD, then the smallest |dx|, then the negative dx, and a masked lane never
// wins. With no valid lane the result is the no-candidate SAD with dx = 0.
module ofw_best_select #(
  parameter int NUM_DX = 16
) (
  input  logic                  group_clk,
  input  logic                  result_clk,
  input  logic                  reset,
  input  logic [14*NUM_DX-1:0]  lane_sad,
  input  logic [NUM_DX-1:0]     lane_ok,
  input  logic                  row_ok,
  output logic [13:0]           best_sad,
  output logic [4:0]            best_dx
);

  localparam int NUM_GROUPS = (NUM_DX + 3) / 4;
  localparam logic [13:0] NO_CANDIDATE_SAD = 14'h3FFF;

  typedef struct packed {
    logic        valid;
    logic [13:0] sad;
    logic [4:0]  dx;
  } candidate_t;

  // Flipping the low bits of dx by its sign gives 2|dx| for dx >= 0 and
  // 2|dx| - 1 below zero, which is the whole tie order in one XOR level.
  function automatic logic [4:0] tie_rank(logic [4:0] dx);
    return {dx[3:0], 1'b0} ^ {5{dx[4]}};
  endfunction

  function automatic candidate_t better(candidate_t a, candidate_t b);
    logic [19:0] key_a;
    logic [19:0] key_b;
    key_a = {~a.valid, a.sad, tie_rank(a.dx)};
    key_b = {~b.valid, b.sad, tie_rank(b.dx)};
    return (key_a < key_b) ? a : b;
  endfunction

  // lane candidates
  candidate_t [NUM_DX-1:0] lane;

  for (genvar j = 0; j < NUM_DX; j++) begin : g_lane
    assign lane[j] = {lane_ok[j], lane_sad[14*j +: 14], 5'(j - NUM_DX / 2)};
  end

  // best of four, a pair for the last group when NUM_DX is not a multiple of 4
  candidate_t [NUM_GROUPS-1:0] group_next;
  candidate_t [NUM_GROUPS-1:0] group_best;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    if (4 * g + 4 <= NUM_DX) begin : g_four
      assign group_next[g] = better(better(lane[4*g], lane[4*g+1]), better(lane[4*g+2], lane[4*g+3]));
    end else begin : g_pair
      assign group_next[g] = better(lane[4*g], lane[4*g+1]);
    end
  end

  always_ff @(posedge group_clk) begin
    group_best <= group_next;
  end

  // best of the groups, pairwise rounds with an odd group passed on
  candidate_t overall;

  always_comb begin
    candidate_t [NUM_GROUPS-1:0] round;
    round = group_best;
    for (int width = NUM_GROUPS; width > 1; width = (width + 1) / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        round[i] = better(round[2*i], round[2*i+1]);
      end
      if (width % 2 == 1) begin
        round[width / 2] = round[width - 1];
      end
    end
    overall = round[0];
  end

  // tile result
  always_ff @(posedge result_clk) begin
    if (reset) begin
      best_sad <= '0;
      best_dx <= '0;
    end else if (overall.valid && row_ok) begin
      best_sad <= overall.sad;
      best_dx <= overall.dx;
    end else begin
      best_sad <= NO_CANDIDATE_SAD;
      best_dx <= '0;
    end
  end

endmodule
