// Winner of the eight tile results. The results are registered as they
// arrive, each group of four tiles is reduced in one stage by comparing every
// pair, and the two group winners meet in the next stage. The key is the SAD,
// then |dx| + |dy|, then dy. Tiles have distinct dy, so dx never decides
// between them, and a 14'h3FFF result loses to tile 4, which always has one.
module ofw_reduce (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       tile_best_valid,
  input  logic [8*14-1:0]  tile_best_sad,
  input  logic [8*5-1:0]   tile_best_dx,
  input  logic             launch_last,
  input  logic [3:0]       launch_bx,
  input  logic [3:0]       launch_by,
  output logic             win_valid,
  output logic [3:0]       win_bx,
  output logic [3:0]       win_by,
  output logic [4:0]       win_dx,
  output logic [2:0]       win_dy,
  output logic [13:0]      win_sad
);

  function automatic logic [4:0] magnitude(input logic [4:0] value);
    magnitude = value[4] ? 5'd0 - value : value;
  endfunction

  // Crossing registers, nothing in front
  logic [7:0]      result_valid;
  logic [8*14-1:0] result_sad;
  logic [8*5-1:0]  result_dx;

  always_ff @(posedge clk) begin
    result_valid <= tile_best_valid;
    result_sad   <= tile_best_sad;
    result_dx    <= tile_best_dx;
  end

  // Block positions in flight
  logic [7:0] position [2];
  logic       position_write;
  logic       position_read;
  logic       result_any;

  assign result_any = |result_valid;

  always_ff @(posedge clk)
    if (launch_last)
      position[position_write] <= {launch_by, launch_bx};

  always_ff @(posedge clk)
    if (!rst_n) begin
      position_write <= 1'b0;
      position_read  <= 1'b0;
    end else begin
      if (launch_last)
        position_write <= ~position_write;
      if (result_any)
        position_read <= ~position_read;
    end

  // Keys, {sad, |dx| + |dy|}
  logic [18:0] key [8];

  always_comb
    for (int n = 0; n < 8; n++)
      key[n] = {result_sad[14*n +: 14], magnitude(result_dx[5*n +: 5]) + magnitude(5'(n - 4))};

  // Best of four per group, all pairs at once
  logic [3:0] group_pick [2];

  always_comb
    for (int g = 0; g < 2; g++)
      for (int i = 0; i < 4; i++) begin
        group_pick[g][i] = 1'b1;
        for (int j = 0; j < 4; j++)
          if (j < i)
            group_pick[g][i] = group_pick[g][i] & (key[4*g + i] < key[4*g + j]);
          else if (j > i)
            group_pick[g][i] = group_pick[g][i] & (key[4*g + i] <= key[4*g + j]);
      end

  logic [13:0] pick_sad   [2];
  logic [4:0]  pick_dist  [2];
  logic [4:0]  pick_dx    [2];
  logic [1:0]  pick_index [2];

  always_comb
    for (int g = 0; g < 2; g++) begin
      pick_sad[g]   = '0;
      pick_dist[g]  = '0;
      pick_dx[g]    = '0;
      pick_index[g] = '0;
      for (int i = 0; i < 4; i++) begin
        pick_sad[g]   = pick_sad[g] | ({14{group_pick[g][i]}} & key[4*g + i][18:5]);
        pick_dist[g]  = pick_dist[g] | ({5{group_pick[g][i]}} & key[4*g + i][4:0]);
        pick_dx[g]    = pick_dx[g] | ({5{group_pick[g][i]}} & result_dx[5*(4*g + i) +: 5]);
        pick_index[g] = pick_index[g] | ({2{group_pick[g][i]}} & 2'(i));
      end
    end

  logic        group_valid;
  logic [7:0]  group_position;
  logic [13:0] group_sad   [2];
  logic [4:0]  group_dist  [2];
  logic [4:0]  group_dx    [2];
  logic [1:0]  group_index [2];

  always_ff @(posedge clk)
    if (!rst_n)
      group_valid <= 1'b0;
    else
      group_valid <= result_any;

  always_ff @(posedge clk) begin
    group_position <= position[position_read];
    for (int g = 0; g < 2; g++) begin
      group_sad[g]   <= pick_sad[g];
      group_dist[g]  <= pick_dist[g];
      group_dx[g]    <= pick_dx[g];
      group_index[g] <= pick_index[g];
    end
  end

  // Final pick, the lower group has the lower dy
  logic low_wins;

  assign low_wins = {group_sad[0], group_dist[0]} <= {group_sad[1], group_dist[1]};

  always_ff @(posedge clk)
    if (!rst_n)
      win_valid <= 1'b0;
    else
      win_valid <= group_valid;

  always_ff @(posedge clk) begin
    win_bx  <= group_position[3:0];
    win_by  <= group_position[7:4];
    win_dx  <= low_wins ? group_dx[0] : group_dx[1];
    win_dy  <= low_wins ? {1'b1, group_index[0]} : {1'b0, group_index[1]};
    win_sad <= low_wins ? group_sad[0] : group_sad[1];
  end

endmodule
