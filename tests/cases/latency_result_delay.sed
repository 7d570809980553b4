# Bad input for the latency check: four more register stages in front of the hub's result registers
/^  \/\/ Crossing registers, nothing in front$/i\
  logic [7:0]      delayed_valid [4];\
  logic [8*14-1:0] delayed_sad [4];\
  logic [8*5-1:0]  delayed_dx [4];\
\
  always_ff @(posedge clk) begin\
    delayed_valid[0] <= tile_best_valid;\
    delayed_sad[0] <= tile_best_sad;\
    delayed_dx[0] <= tile_best_dx;\
    for (int n = 1; n < 4; n++) begin\
      delayed_valid[n] <= delayed_valid[n-1];\
      delayed_sad[n] <= delayed_sad[n-1];\
      delayed_dx[n] <= delayed_dx[n-1];\
    end\
  end\

s/^    result_valid <= tile_best_valid;$/    result_valid <= delayed_valid[3];/
s/^    result_sad   <= tile_best_sad;$/    result_sad   <= delayed_sad[3];/
s/^    result_dx    <= tile_best_dx;$/    result_dx    <= delayed_dx[3];/
