// Receiving end of a four-phase request and acknowledge
module ofw_handshake_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic accept,   // low while the sending domain is seen in reset
  input  logic req,
  output logic ack,
  output logic capture   // load the held data in this cycle
);

  logic req_sync;

  ofw_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = req_sync & ~ack & accept;

  always_ff @(posedge clk)
    if (!rst_n)
      ack <= 1'b0;
    else if (capture)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;

endmodule
