// Tile input registers and the candidate windows of the row bus
module ofw_tile_align #(
  parameter int NUM_DX = 16
) (
  input  logic                     core_clk,
  input  logic                     input_clk,
  input  logic                     mask_clk,
  input  logic                     reset,
  input  logic [8*(NUM_DX+7)-1:0]  row_data,
  input  logic                     row_dy_ok,
  input  logic [63:0]              cur_data,
  input  logic                     cur_valid,
  input  logic                     cur_first,
  input  logic                     cur_last,
  input  logic [NUM_DX-1:0]        cur_dx_ok,
  output logic [64*NUM_DX-1:0]     windows,
  output logic [63:0]              cur_row,
  output logic                     step_valid,
  output logic                     step_first,
  output logic                     step_last,
  output logic                     row_ok,
  output logic [NUM_DX-1:0]        lane_ok
);

  logic [8*(NUM_DX+7)-1:0] row_pixels;

  // pixels of a step
  always_ff @(posedge input_clk) begin
    row_pixels <= row_data;
    cur_row <= cur_data;
  end

  // The masks load only with a block's last step and hold until the next
  // block's last step, at least eight cycles later. The best select reads
  // them straight from here at edges 7 and 8.
  always_ff @(posedge mask_clk) begin
    row_ok <= row_dy_ok;
    lane_ok <= cur_dx_ok;
  end

  // step strobes
  always_ff @(posedge core_clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= cur_valid;
      step_last <= cur_last;
    end
  end

  always_ff @(posedge core_clk) begin
    step_first <= cur_first;
  end

  // eight pixels per lane, lane j from row pixel j
  for (genvar j = 0; j < NUM_DX; j++) begin : g_window
    assign windows[64*j +: 64] = row_pixels[8*j +: 64];
  end

endmodule
