// Event log of the register file, eight records deep
module ofw_event_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_released,
  input  logic        arrival,
  input  logic [17:0] record_data,
  input  logic        pop,            // only while level is not zero
  output logic [17:0] head,
  output logic [3:0]  level,
  output logic [7:0]  dropped,
  output logic [7:0]  received
);

  logic reset;

  assign reset = ~rst_n;

  // A read in the cycle of an arrival frees the place the record needs
  logic       store;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  assign store = arrival & ((level != 4'd8) | pop);

  // Entries
  logic [17:0] entry_data [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [17:0] entry;

    ofw_clock_gate u_gate (
      .clk       (clk),
      .enable    (store & (write_pointer == 3'(e))),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= record_data;

    assign entry_data[e] = entry;
  end

  assign head = entry_data[read_pointer];

  // Pointers and counts
  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      dropped       <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(store);
      read_pointer  <= read_pointer + 3'(pop);
      level         <= level + 4'(store) - 4'(pop);
      if (arrival & ~store & (dropped != 8'hFF))
        dropped <= dropped + 8'd1;
    end

  // RECEIVED restarts with the core, the rest of the log stays
  always_ff @(posedge clk)
    if (!rst_n | !core_released)
      received <= '0;
    else if (arrival)
      received <= received + 8'd1;

endmodule
