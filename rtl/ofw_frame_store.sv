// Bank and slot selection beside the nine SRAMs. Every request is decoded
// against the slot roles in the cycle it arrives and registered at the SRAM
// pins, and the read selects follow it so that only the three selected words
// leave the SRAM row. SRAM n belongs to slot n / 3 and holds bank n % 3.
module ofw_frame_store (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic [2:0]          incoming_slot,
  input  logic [2:0]          current_slot,
  input  logic [2:0]          reference_slot,

  input  logic                write_valid,
  input  logic [2:0]          write_bank,
  input  logic [7:0]          write_address,
  input  logic                jit_read_valid,
  input  logic [2:0]          jit_read_bank,
  input  logic [7:0]          jit_read_address,
  input  logic                staging_read_valid,
  input  logic [2:0]          staging_read_bank,
  input  logic [7:0]          staging_read_address,
  input  logic                cur_read_valid,
  input  logic [2:0]          cur_read_bank,
  input  logic [7:0]          cur_read_address,

  output logic [8:0]          sram_ce,
  output logic [8:0]          sram_we,
  output logic [8:0][7:0]     sram_address,
  input  logic [8:0][127:0]   sram_read_data,

  output logic [127:0]        jit_word,
  output logic [127:0]        staging_word,
  output logic [127:0]        cur_word
);

  logic reset;

  assign reset = !rst_n;

  // Request decode. The roles never share a slot and the two reference
  // reads are of rows eight apart, so at most one request meets an SRAM.
  logic [8:0]      write_hit;
  logic [8:0]      jit_hit;
  logic [8:0]      staging_hit;
  logic [8:0]      cur_hit;
  logic [8:0][7:0] address_next;

  for (genvar n = 0; n < 9; n++) begin : g_decode
    assign write_hit[n] = write_valid & incoming_slot[n / 3] & write_bank[n % 3];
    assign jit_hit[n] = jit_read_valid & reference_slot[n / 3] & jit_read_bank[n % 3];
    assign staging_hit[n] = staging_read_valid & reference_slot[n / 3] & staging_read_bank[n % 3];
    assign cur_hit[n] = cur_read_valid & current_slot[n / 3] & cur_read_bank[n % 3];
    assign address_next[n] = ({8{write_hit[n]}} & write_address)
                           | ({8{jit_hit[n]}} & jit_read_address)
                           | ({8{staging_hit[n]}} & staging_read_address)
                           | ({8{cur_hit[n]}} & cur_read_address);
  end

  // SRAM pins
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_ce <= 9'd0;
      sram_we <= 9'd0;
    end else begin
      sram_ce <= write_hit | jit_hit | staging_hit | cur_hit;
      sram_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= address_next;
  end

  // Read selects, one stage per cycle of the read. Both reference reads
  // come from the reference slot, so they share its slot select.
  logic [2:0] reference_pending;
  logic [2:0] jit_pending;
  logic [2:0] staging_pending;
  logic [8:0] cur_pending;
  logic [2:0] reference_select;
  logic [2:0] jit_select;
  logic [2:0] staging_select;
  logic [8:0] cur_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      reference_pending <= 3'd0;
      jit_pending <= 3'd0;
      staging_pending <= 3'd0;
      cur_pending <= 9'd0;
      reference_select <= 3'd0;
      jit_select <= 3'd0;
      staging_select <= 3'd0;
      cur_select <= 9'd0;
    end else begin
      reference_pending <= reference_slot & {3{jit_read_valid | staging_read_valid}};
      jit_pending <= jit_read_bank & {3{jit_read_valid}};
      staging_pending <= staging_read_bank & {3{staging_read_valid}};
      cur_pending <= cur_hit;
      reference_select <= reference_pending;
      jit_select <= jit_pending;
      staging_select <= staging_pending;
      cur_select <= cur_pending;
    end
  end

  // selected words, edge 1
  logic [2:0][127:0] reference_bank;
  logic [127:0]      jit_next;
  logic [127:0]      staging_next;
  logic [127:0]      cur_next;

  always_comb begin
    reference_bank = '0;
    cur_next = '0;
    for (int n = 0; n < 9; n++) begin
      reference_bank[n % 3] = reference_bank[n % 3] | ({128{reference_select[n / 3]}} & sram_read_data[n]);
      cur_next = cur_next | ({128{cur_select[n]}} & sram_read_data[n]);
    end
    jit_next = '0;
    staging_next = '0;
    for (int k = 0; k < 3; k++) begin
      jit_next = jit_next | ({128{jit_select[k]}} & reference_bank[k]);
      staging_next = staging_next | ({128{staging_select[k]}} & reference_bank[k]);
    end
  end

  // A word register loads only after a read, never from an idle SRAM.
  logic jit_clk;
  logic staging_clk;
  logic cur_clk;

  ofw_clock_gate u_jit_gate (
    .clk       (clk),
    .enable    (|jit_select),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (jit_clk)
  );

  ofw_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (|staging_select),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (staging_clk)
  );

  ofw_clock_gate u_cur_gate (
    .clk       (clk),
    .enable    (|cur_select),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (cur_clk)
  );

  always_ff @(posedge jit_clk) begin
    jit_word <= jit_next;
  end

  always_ff @(posedge staging_clk) begin
    staging_word <= staging_next;
  end

  always_ff @(posedge cur_clk) begin
    cur_word <= cur_next;
  end

endmodule
