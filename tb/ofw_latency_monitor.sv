// Hub latency monitor, bound into ofw_top by ofw_latency_bind.sv. For every
// block it counts the cycles from the edge at which an SRAM samples the
// address of the block's last reference read to the edge that registers the
// block's winning vector, and reports the worst count when the run ends.
// A block's last reference read is its last just-in-time read for position 7,
// because the staging reads of a block are all made during the block before.
module ofw_latency_monitor #(
  parameter int LIMIT = 14
) (
  input logic           core_clk,
  input logic           core_rst_int_n,
  input logic [2:0]     reference_slot,
  input logic           jit_read_valid,
  input logic [2:0]     jit_read_bank,
  input logic [7:0]     jit_read_address,
  input logic [8:0]     sram_ce,
  input logic [8:0]     sram_we,
  input logic [8:0][7:0] sram_address,
  input logic           step_block,
  input logic [2:0]     step_index,
  input logic [3:0]     step_bx,
  input logic [3:0]     step_by,
  input logic           win_valid,
  input logic [3:0]     win_bx,
  input logic [3:0]     win_by
);

  localparam int HISTOGRAM_SIZE = 64;

  function automatic int one_hot_index(input logic [2:0] value);
    one_hot_index = -1;
    for (int i = 0; i < 3; i++)
      if (value == 3'(1 << i))
        one_hot_index = i;
  endfunction

  // Every block below runs on the values from before the edge. A register
  // read here was loaded at the previous edge, cycle - 1.
  longint cycle = 0;

  // request stage
  bit     request_valid = 0;
  int     request_sram;
  logic [7:0] request_address;

  // SRAM stage, the edge that samples the address
  bit     sample_valid = 0;
  longint sample_cycle;

  // last read of each block, by {by, bx}
  bit     read_seen [256];
  longint read_cycle [256];
  int     read_step [256];

  // results
  int     measured = 0;
  int     unread = 0;
  int     errors = 0;
  int     worst = -1;
  int     worst_bx;
  int     worst_by;
  int     worst_step;
  int     histogram [HISTOGRAM_SIZE];
  int     step_worst [8];
  bit     unread_columns [16];

  initial begin
    for (int n = 0; n < HISTOGRAM_SIZE; n++)
      histogram[n] = 0;
    for (int s = 0; s < 8; s++)
      step_worst[s] = -1;
    for (int c = 0; c < 16; c++)
      unread_columns[c] = 0;
    for (int b = 0; b < 256; b++)
      read_seen[b] = 0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 10)
      $display("hub_latency: ERROR %s", text);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (!core_rst_int_n) begin
      request_valid <= 0;
      sample_valid <= 0;
      for (int b = 0; b < 256; b++)
        read_seen[b] <= 0;
    end else begin
      // Request registered at cycle - 1, decoded now, at the SRAM pins next.
      request_valid <= 0;
      if (jit_read_valid) begin
        int slot;
        int bank;
        slot = one_hot_index(reference_slot);
        bank = one_hot_index(jit_read_bank);
        if (slot < 0 || bank < 0) begin
          error($sformatf("reference read with slot %b and bank %b", reference_slot, jit_read_bank));
        end else begin
          request_valid <= 1;
          request_sram <= 3 * slot + bank;
          request_address <= jit_read_address;
        end
      end

      // The SRAM samples its pins at this edge.
      sample_valid <= 0;
      if (request_valid) begin
        if (sram_ce[request_sram] && !sram_we[request_sram] && sram_address[request_sram] == request_address) begin
          sample_valid <= 1;
          sample_cycle <= cycle;
        end else begin
          error($sformatf("reference read of address %0d never reached u_sram%0d", request_address, request_sram));
        end
      end

      // The step tags reach the window one cycle after the SRAM edge.
      // Reads in the lead-in and the idle steps belong to no block.
      if (sample_valid && step_block) begin
        read_seen[{step_by, step_bx}] <= 1;
        read_cycle[{step_by, step_bx}] <= sample_cycle;
        read_step[{step_by, step_bx}] <= int'(step_index);
      end

      // winning vector, registered at cycle - 1
      if (win_valid) begin
        if (read_seen[{win_by, win_bx}]) begin
          int count;
          count = int'(cycle - 1 - read_cycle[{win_by, win_bx}]);
          read_seen[{win_by, win_bx}] <= 0;
          if (count < 1 || count >= HISTOGRAM_SIZE) begin
            error($sformatf("block (%0d, %0d) counts %0d cycles", win_bx, win_by, count));
          end else begin
            measured++;
            histogram[count]++;
            if (count > step_worst[read_step[{win_by, win_bx}]])
              step_worst[read_step[{win_by, win_bx}]] = count;
            if (count > worst) begin
              worst = count;
              worst_bx = int'(win_bx);
              worst_by = int'(win_by);
              worst_step = read_step[{win_by, win_bx}];
            end
          end
        end else begin
          unread++;
          unread_columns[win_bx] = 1;
        end
      end
    end
  end

  // report
  final begin
    string columns;
    string counts;

    columns = "";
    for (int c = 0; c < 16; c++)
      if (unread_columns[c])
        columns = {columns, $sformatf(" %0d", c)};
    counts = "";
    for (int n = 0; n < HISTOGRAM_SIZE; n++)
      if (histogram[n] > 0)
        counts = {counts, $sformatf(" %0d cycles x %0d,", n, histogram[n])};

    $display("hub_latency: %0d blocks measured, limit %0d cycles", measured, LIMIT);
    if (measured > 0) begin
      $display("hub_latency: worst %0d cycles at block (%0d, %0d), last read at step %0d", worst, worst_bx, worst_by,
               worst_step);
      $display("hub_latency:%s", counts.substr(0, counts.len() - 2));
      for (int s = 0; s < 8; s++)
        if (step_worst[s] >= 0)
          $display("hub_latency: last read at step %0d, worst %0d cycles", s, step_worst[s]);
    end
    if (unread > 0)
      $display("hub_latency: %0d blocks without a reference read of their own (bx%s) are not counted", unread, columns);
    $display("FIGURE hub_latency %0d", worst);

    if (errors > 0)
      $display("LATENCY FAIL, %0d monitor errors", errors);
    else if (measured == 0)
      $display("LATENCY FAIL, no block measured");
    else if (worst > LIMIT)
      $display("LATENCY FAIL, %0d cycles at block (%0d, %0d) against the limit of %0d", worst, worst_bx, worst_by, LIMIT);
    else
      $display("LATENCY PASS, %0d cycles against the limit of %0d", worst, LIMIT);
  end

endmodule
