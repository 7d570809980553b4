// Clock gate wrapper around the kit's integrated clock gate cell
module ofw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  // Reset opens the gate, so registers behind it still see edges in reset.
  logic gate_enable;
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
