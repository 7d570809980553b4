// Current-row broadcast, step strobes and edge masks, launched at edge 2 with
// the window positions. The broadcast and its strobes are kept once for the
// bottom row of tiles (group 0, u_tile0 to u_tile3) and once for the upper arm
// (group 1, u_tile4 to u_tile7), so each copy drives only four tile pins.
module ofw_cur_row import ofw_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   step_valid,
  input  logic                   step_block,
  input  logic [2:0]             step_index,
  input  logic [3:0]             step_bx,
  input  logic [3:0]             step_by,
  input  logic [127:0]           cur_word,

  output logic [1:0][63:0]       cur_data,
  output logic [1:0]             cur_valid,
  output logic [1:0]             cur_first,
  output logic [1:0]             cur_last,
  output logic [1:0][NUM_DX-1:0] cur_dx_ok,
  output logic [7:0]             row_dy_ok,

  output logic                   launch_last,
  output logic [3:0]             launch_bx,
  output logic [3:0]             launch_by
);

  logic reset;
  logic block_step;

  assign reset = !rst_n;
  assign block_step = step_valid & step_block;

  // edge masks of block (step_bx, step_by)
  logic [NUM_DX-1:0] dx_ok;
  logic [7:0]        dy_ok;

  always_comb begin
    for (int j = 0; j < NUM_DX; j++)
      dx_ok[j] = (8 * int'(step_bx) + j - HALF_DX >= 0)
                 && (8 * int'(step_bx) + j - HALF_DX + 7 < FRAME_COLUMNS);
    for (int n = 0; n < 8; n++)
      dy_ok[n] = (8 * int'(step_by) + n - 4 >= 0)
                 && (8 * int'(step_by) + n + 3 < FRAME_ROWS);
  end

  // strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      cur_valid <= 2'b00;
      cur_first <= 2'b00;
      cur_last <= 2'b00;
      launch_last <= 1'b0;
    end else begin
      cur_valid <= {2{block_step}};
      cur_first <= {2{block_step & (step_index == 3'd0)}};
      cur_last <= {2{block_step & (step_index == 3'd7)}};
      launch_last <= block_step & (step_index == 3'd7);
    end
  end

  // broadcast copies and masks
  logic [1:0] group_clk;

  for (genvar g = 0; g < 2; g++) begin : g_group
    ofw_clock_gate u_gate (
      .clk       (clk),
      .enable    (block_step),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (group_clk[g])
    );

    logic [63:0]       pixels;
    logic [NUM_DX-1:0] columns_ok;
    logic [3:0]        rows_ok;

    always_ff @(posedge group_clk[g]) begin
      pixels <= step_bx[0] ? cur_word[127:64] : cur_word[63:0];
      columns_ok <= dx_ok;
      rows_ok <= dy_ok[4*g +: 4];
    end

    assign cur_data[g] = pixels;
    assign cur_dx_ok[g] = columns_ok;
    assign row_dy_ok[4*g +: 4] = rows_ok;
  end

  always_ff @(posedge group_clk[0]) begin
    launch_bx <= step_bx;
    launch_by <= step_by;
  end

endmodule
