// Two-flop synchronizer
module ofw_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Only the first stage takes the reset, so the second flop is fed by the
  // first and nothing else. Two cycles of reset clear both.
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_stage <= '0;
    else
      first_stage <= d;
  end

  always_ff @(posedge clk) begin
    q <= first_stage;
  end

endmodule
