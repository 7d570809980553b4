// Sending end of a four-phase request and acknowledge
module ofw_handshake_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic start,    // only while idle, with the data loaded at the same edge
  input  logic ack,
  output logic req,
  output logic done,     // the receiver has taken the data
  output logic idle
);

  logic ack_sync;

  ofw_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign done = req & ack_sync;
  assign idle = ~req & ~ack_sync;

  always_ff @(posedge clk)
    if (!rst_n)
      req <= 1'b0;
    else if (start)
      req <= 1'b1;
    else if (ack_sync)
      req <= 1'b0;

endmodule
