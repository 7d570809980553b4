// Scan shift through every chain of the tile or top gate netlist
`timescale 1ns/1ps
module ofw_scan_shift_tb;

  parameter bit TOP_LEVEL = 1'b0;

  localparam int CHAINS = TOP_LEVEL ? 9 : 1;
  localparam int MAX_SHIFTS = 8192;
  localparam int EXTRA_SHIFTS = 256;
  localparam int MIN_WINDOW = 64;
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: every clock gate held open and every scan flop on SI. The
  // resets stay asserted and every functional input low.
  generate
    if (TOP_LEVEL) begin : g_top
      ofw_top dut (
        .core_clk, .core_rst_n(1'b0), .fab_clk, .fab_rst_n(1'b0),
        .pix_valid(1'b0), .pix_sof(1'b0), .pix_data(64'd0), .pix_ready(),
        .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd0),
        .ahb_hready(1'b1), .ahb_hwdata(32'd0), .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata(),
        .wake_irq(), .wake_rules(), .vec_valid(), .vec_bx(), .vec_by(), .vec_dx(), .vec_dy(),
        .vec_sad(), .vec_moving(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in, .scan_out
      );
    end else begin : g_tile
      ofw_tile dut (
        .core_clk, .core_rst_n(1'b0),
        .row_data('0), .row_dy_ok(1'b0), .cur_data(64'd0), .cur_valid(1'b0), .cur_first(1'b0),
        .cur_last(1'b0), .cur_dx_ok('0), .best_valid(), .best_sad(), .best_dx(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in[0]), .scan_out(scan_out[0])
      );
    end
  endgenerate

  // chain table
  integer chain_domain [CHAINS];
  integer chain_length [CHAINS];
  integer chain_inversion [CHAINS];
  logic [8*16-1:0] chain_clock [CHAINS];
  integer failures = 0;

  task automatic read_chains(input string path);
    integer file;
    integer index;
    integer length;
    integer inversion;
    integer rows;
    logic [8*16-1:0] clock;
    logic [CHAINS-1:0] seen;
    seen = '0;
    rows = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open chain table %0s", path);
      failures = failures + 1;
      return;
    end
    while ($fscanf(file, "%d %s %d %d", index, clock, length, inversion) == 4) begin
      rows = rows + 1;
      if (index < 0 || index >= CHAINS || seen[index]) begin
        $display("chain table: bad or repeated chain %0d", index);
        failures = failures + 1;
      end else begin
        seen[index] = 1'b1;
        chain_clock[index] = clock;
        chain_length[index] = length;
        chain_inversion[index] = inversion;
        if (clock == "core_clk")
          chain_domain[index] = 0;
        else if (clock == "fab_clk")
          chain_domain[index] = 1;
        else begin
          $display("chain table: chain %0d has clock %0s", index, clock);
          chain_domain[index] = -1;
          failures = failures + 1;
        end
      end
    end
    $fclose(file);
    if (seen != '1) begin
      $display("chain table: %0d rows, chains seen %b", rows, seen);
      failures = failures + 1;
    end
  endtask

  // stimulus and response, one bit a shift
  logic [MAX_SHIFTS-1:0] sent [CHAINS];
  logic [MAX_SHIFTS-1:0] received [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic make_patterns(input integer seed);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545F491 ^ (seed * 32'h9E3779B9) ^ (chain * 32'h85EBCA6B);
      if (state == 0)
        state = 32'h1;
      for (int bit_index = 0; bit_index < MAX_SHIFTS; bit_index++) begin
        state = xorshift(state);
        sent[chain][bit_index] = state[31];
      end
    end
  endtask

  // Input changes and the output is sampled in the low phase, so sample k is
  // taken after k rising edges and a chain of L flops returns bit k - L.
  task automatic shift_domain(input integer domain, input integer shifts);
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_domain[chain] == domain)
          scan_in[chain] = sent[chain][shift];
      #(0.4 * PERIOD_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_domain[chain] == domain)
          received[chain][shift] = scan_out[chain];
      #(0.1 * PERIOD_NS);
      if (domain == 0)
        core_clk = 1'b1;
      else
        fab_clk = 1'b1;
      #(0.5 * PERIOD_NS);
      core_clk = 1'b0;
      fab_clk = 1'b0;
      if (shift % 1000 == 999)
        $display("- %0s, %0d of %0d shifts", domain == 0 ? "core_clk" : "fab_clk", shift + 1, shifts);
    end
  endtask

  // smallest delay and its polarity at which every later sample matches
  task automatic measure(input integer chain, input integer shifts, output integer delay,
                         output integer inversion);
    logic match;
    int sample;
    delay = -1;
    inversion = -1;
    for (int candidate = 0; candidate <= shifts - MIN_WINDOW && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        match = 1'b1;
        sample = candidate;
        while (match && sample < shifts) begin
          if (received[chain][sample] !== (sent[chain][sample - candidate] ^ polarity[0]))
            match = 1'b0;
          sample = sample + 1;
        end
        if (match) begin
          delay = candidate;
          inversion = polarity;
        end
      end
    end
  endtask

  task automatic check_domain(input integer domain, input integer shifts);
    integer delay;
    integer inversion;
    integer known;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain[chain] != domain)
        continue;
      measure(chain, shifts, delay, inversion);
      known = 0;
      for (int sample = 0; sample < shifts; sample++)
        if (received[chain][sample] !== 1'bx && received[chain][sample] !== 1'bz)
          known = known + 1;
      if (delay == chain_length[chain] && inversion == chain_inversion[chain]) begin
        $display("chain %0d %0s: length %0d, inversion %0d, %0d bits compared: pass", chain,
                 chain_clock[chain], delay, inversion, shifts - delay);
      end else begin
        failures = failures + 1;
        if (delay < 0)
          $display("chain %0d %0s: no delay up to %0d shifts returns the stream (%0d of %0d samples known), expected length %0d: FAIL",
                   chain, chain_clock[chain], shifts - MIN_WINDOW, known, shifts, chain_length[chain]);
        else
          $display("chain %0d %0s: length %0d, inversion %0d, expected %0d and %0d: FAIL", chain,
                   chain_clock[chain], delay, inversion, chain_length[chain], chain_inversion[chain]);
      end
    end
  endtask

  initial begin
    string path;
    integer seed;
    integer shifts;
    integer chains_in_domain;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains= table given");
      failures = failures + 1;
    end else begin
      read_chains(path);
    end
    make_patterns(seed);

    #(2 * PERIOD_NS);
    for (int domain = 0; domain < 2 && failures == 0; domain++) begin
      shifts = 0;
      chains_in_domain = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_domain[chain] == domain) begin
          chains_in_domain = chains_in_domain + 1;
          if (chain_length[chain] + EXTRA_SHIFTS > shifts)
            shifts = chain_length[chain] + EXTRA_SHIFTS;
        end
      if (chains_in_domain == 0)
        continue;
      if (shifts > MAX_SHIFTS) begin
        $display("a chain of %0d flops is longer than the bench allows", shifts - EXTRA_SHIFTS);
        failures = failures + 1;
      end else begin
        shift_domain(domain, shifts);
        check_domain(domain, shifts);
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
