// One dx candidate: absolute differences, row sum and block accumulator
module ofw_sad_lane (
  input  logic         difference_clk,
  input  logic         sum_clk,
  input  logic         accumulator_clk,
  input  logic [63:0]  cur_row,
  input  logic [63:0]  window,
  input  logic         first,
  output logic [13:0]  sad
);

  logic [7:0]  difference [8];
  logic [8:0]  pair_sum [4];
  logic [9:0]  quad_sum [2];
  logic [10:0] row_sum;

  function automatic logic [7:0] absolute_difference(logic [7:0] a, logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // absolute differences
  always_ff @(posedge difference_clk) begin
    for (int k = 0; k < 8; k++) begin
      difference[k] <= absolute_difference(cur_row[8*k +: 8], window[8*k +: 8]);
    end
  end

  // row sum as a balanced tree
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_sum[p] = 9'(difference[2*p]) + 9'(difference[2*p+1]);
    end
    for (int q = 0; q < 2; q++) begin
      quad_sum[q] = 10'(pair_sum[2*q]) + 10'(pair_sum[2*q+1]);
    end
  end

  always_ff @(posedge sum_clk) begin
    row_sum <= 11'(quad_sum[0]) + 11'(quad_sum[1]);
  end

  // block accumulator
  always_ff @(posedge accumulator_clk) begin
    if (first) begin
      sad <= 14'(row_sum);
    end else begin
      sad <= sad + 14'(row_sum);
    end
  end

endmodule
