// Search tile for one dy. Every step the tile registers its row bus and the
// current row, and each of its NUM_DX lanes adds the row SAD of its window to
// an accumulator. After the block's last step the best lane is picked in two
// registered rounds, and best_valid pulses once per block, six register stages
// after the pins. Each stage is clocked only while a block occupies it.
module ofw_tile #(
  parameter int NUM_DX = ofw_pkg::NUM_DX
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [8*(NUM_DX+7)-1:0]  row_data,
  input  logic                     row_dy_ok,
  input  logic [63:0]              cur_data,
  input  logic                     cur_valid,
  input  logic                     cur_first,
  input  logic                     cur_last,
  input  logic [NUM_DX-1:0]        cur_dx_ok,
  output logic                     best_valid,
  output logic [13:0]              best_sad,
  output logic [4:0]               best_dx,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [0:0]               scan_in,
  output logic [0:0]               scan_out
);

  logic core_reset;
  assign core_reset = ~core_rst_n;

  logic step_valid;
  logic step_first;
  logic step_last;
  logic difference_valid;
  logic difference_first;
  logic difference_last;
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic accumulator_last;
  logic group_last;

  logic input_clk;
  logic mask_clk;
  logic difference_clk;
  logic sum_clk;
  logic accumulator_clk;
  logic group_clk;
  logic result_clk;

  logic [64*NUM_DX-1:0] windows;
  logic [63:0]          cur_row;
  logic                 row_ok;
  logic [NUM_DX-1:0]    lane_ok;
  logic [14*NUM_DX-1:0] lane_sad;

  // stage clock gates
  // The edge 3 gates take their enables straight from the pins, because the
  // step data arrives in the same cycle as its strobe.
  ofw_clock_gate u_gate_input (
    .clk       (core_clk),
    .enable    (cur_valid),
    .reset     (core_reset),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  ofw_clock_gate u_gate_mask (
    .clk       (core_clk),
    .enable    (cur_last),
    .reset     (core_reset),
    .test_mode (test_mode),
    .gated_clk (mask_clk)
  );

  ofw_clock_gate u_gate_difference (
    .clk       (core_clk),
    .enable    (step_valid),
    .reset     (core_reset),
    .test_mode (test_mode),
    .gated_clk (difference_clk)
  );

  ofw_clock_gate u_gate_sum (
    .clk       (core_clk),
    .enable    (difference_valid),
    .reset     (core_reset),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  ofw_clock_gate u_gate_accumulator (
    .clk       (core_clk),
    .enable    (sum_valid),
    .reset     (core_reset),
    .test_mode (test_mode),
    .gated_clk (accumulator_clk)
  );

  ofw_clock_gate u_gate_group (
    .clk       (core_clk),
    .enable    (accumulator_last),
    .reset     (core_reset),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  ofw_clock_gate u_gate_result (
    .clk       (core_clk),
    .enable    (group_last),
    .reset     (core_reset),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  // input registers and windows
  ofw_tile_align #(
    .NUM_DX (NUM_DX)
  ) u_align (
    .core_clk   (core_clk),
    .input_clk  (input_clk),
    .mask_clk   (mask_clk),
    .reset      (core_reset),
    .row_data   (row_data),
    .row_dy_ok  (row_dy_ok),
    .cur_data   (cur_data),
    .cur_valid  (cur_valid),
    .cur_first  (cur_first),
    .cur_last   (cur_last),
    .cur_dx_ok  (cur_dx_ok),
    .windows    (windows),
    .cur_row    (cur_row),
    .step_valid (step_valid),
    .step_first (step_first),
    .step_last  (step_last),
    .row_ok     (row_ok),
    .lane_ok    (lane_ok)
  );

  // strobe pipeline
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      accumulator_last <= 1'b0;
      group_last <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      difference_valid <= step_valid;
      difference_last <= step_last;
      sum_valid <= difference_valid;
      sum_last <= difference_last;
      accumulator_last <= sum_last;
      group_last <= accumulator_last;
      best_valid <= group_last;
    end
  end

  always_ff @(posedge core_clk) begin
    difference_first <= step_first;
    sum_first <= difference_first;
  end

  // SAD lanes
  for (genvar j = 0; j < NUM_DX; j++) begin : g_lane
    ofw_sad_lane u_lane (
      .difference_clk  (difference_clk),
      .sum_clk         (sum_clk),
      .accumulator_clk (accumulator_clk),
      .cur_row         (cur_row),
      .window          (windows[64*j +: 64]),
      .first           (sum_first),
      .sad             (lane_sad[14*j +: 14])
    );
  end

  // best lane
  ofw_best_select #(
    .NUM_DX (NUM_DX)
  ) u_best (
    .group_clk  (group_clk),
    .result_clk (result_clk),
    .reset      (core_reset),
    .lane_sad   (lane_sad),
    .lane_ok    (lane_ok),
    .row_ok     (row_ok),
    .best_sad   (best_sad),
    .best_dx    (best_dx)
  );

  // scan chains are inserted by the flow
  assign scan_out = 1'b0;

endmodule
