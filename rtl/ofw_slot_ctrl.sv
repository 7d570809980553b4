// Frame slot roles, reference-valid and frame numbers
module ofw_slot_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_done,
  input  logic       frame_drop,
  input  logic       search_busy,

  output logic [2:0] incoming_slot,
  output logic [2:0] current_slot,
  output logic [2:0] reference_slot,
  output logic       slot_free,
  output logic       search_start,
  output logic [7:0] frame_number
);

  logic       frame_pending;
  logic       reference_valid;
  logic [7:0] next_number;
  logic       rotate;

  assign rotate = frame_pending & !search_busy;

  // one-hot roles, rotated as reference <- current <- incoming <- reference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_slot <= 3'b001;
      reference_slot <= 3'b010;
      current_slot <= 3'b100;
    end else if (rotate) begin
      incoming_slot <= reference_slot;
      reference_slot <= current_slot;
      current_slot <= incoming_slot;
    end
  end

  // A drop never meets a rotation, because the intake holds pix_ready low
  // from a frame's last beat until the slot is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      reference_valid <= 1'b0;
      next_number <= 8'd0;
      frame_number <= 8'd0;
      slot_free <= 1'b0;
      search_start <= 1'b0;
    end else begin
      slot_free <= rotate;
      search_start <= rotate & reference_valid;
      if (frame_done)
        frame_pending <= 1'b1;
      else if (rotate)
        frame_pending <= 1'b0;
      if (frame_drop)
        reference_valid <= 1'b0;
      else if (rotate)
        reference_valid <= 1'b1;
      if (rotate) begin
        frame_number <= next_number;
        next_number <= next_number + 8'd1;
      end
    end
  end

endmodule
