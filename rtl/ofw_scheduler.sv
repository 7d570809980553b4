// Block schedule of a frame search. A search is a lead-in of eight steps and
// then the 192 blocks in raster order, eight steps each, with an idle block at
// bx = -1 before every block row when ROW_IDLE is set. From the step counters
// we issue the current-row read of each step, and one cycle later its two
// reference reads: row `step` of the next block for the staging copy, and
// row 8 + step of this block for position 7. The step controls travel along
// so that they reach the window and the launch registers with the data.
module ofw_scheduler import ofw_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       search_start,
  output logic       search_busy,

  output logic       cur_read_valid,
  output logic [2:0] cur_read_bank,
  output logic [7:0] cur_read_address,
  output logic       jit_read_valid,
  output logic [2:0] jit_read_bank,
  output logic [7:0] jit_read_address,
  output logic       staging_read_valid,
  output logic [2:0] staging_read_bank,
  output logic [7:0] staging_read_address,

  output logic       step_valid,
  output logic       step_block,
  output logic [2:0] step_index,
  output logic [3:0] step_bx,
  output logic [3:0] step_by,
  output logic       staging_odd,
  output logic       staging_fresh,
  output logic       jit_odd,
  output logic       jit_fresh
);

  // newest word of block column bx, 8 once it lies past the frame
  function automatic logic [3:0] newest_word(input logic [3:0] column);
    newest_word = 4'((8 * int'(column) + HALF_DX + 6) / 16);
  endfunction

  function automatic logic [2:0] bank_of(input logic [6:0] row);
    logic [6:0] remainder;
    remainder = row % 7'd3;
    bank_of = {remainder == 7'd2, remainder == 7'd1, remainder == 7'd0};
  endfunction

  function automatic logic [4:0] line_of(input logic [6:0] row);
    line_of = 5'(row / 7'd3);
  endfunction

  // step counters
  logic       active;
  logic       leadin;
  logic       row_idle;
  logic [3:0] bx;
  logic [3:0] by;
  logic [2:0] step;
  logic       block;

  assign block = active & !leadin & !row_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      leadin <= 1'b0;
      row_idle <= 1'b0;
      bx <= 4'd0;
      by <= 4'd0;
      step <= 3'd0;
    end else if (search_start) begin
      active <= 1'b1;
      leadin <= 1'b1;
      row_idle <= 1'b0;
      bx <= 4'd0;
      by <= 4'd0;
      step <= 3'd0;
    end else if (active) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        if (leadin) begin
          leadin <= 1'b0;
          row_idle <= ROW_IDLE;
        end else if (row_idle) begin
          row_idle <= 1'b0;
        end else if (bx != 4'd15) begin
          bx <= bx + 4'd1;
        end else if (by != 4'd11) begin
          bx <= 4'd0;
          by <= by + 4'd1;
          row_idle <= ROW_IDLE;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // current-row read, row 8 * by + step
  logic [6:0] cur_row;

  assign cur_row = {by, step};

  always_ff @(posedge clk) begin
    if (!rst_n)
      cur_read_valid <= 1'b0;
    else
      cur_read_valid <= block;
  end

  always_ff @(posedge clk) begin
    cur_read_bank <= bank_of(cur_row);
    cur_read_address <= {line_of(cur_row), bx[3:1]};
  end

  // The roles may rotate once this stage is empty, since the frame store
  // decodes each request in the cycle it arrives.
  logic       issue_active;
  logic       issue_leadin;
  logic       issue_row_idle;
  logic [3:0] issue_bx;
  logic [3:0] issue_by;
  logic [2:0] issue_step;

  assign search_busy = active | issue_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_active <= 1'b0;
    else
      issue_active <= active;
  end

  always_ff @(posedge clk) begin
    issue_leadin <= leadin;
    issue_row_idle <= row_idle;
    issue_bx <= bx;
    issue_by <= by;
    issue_step <= step;
  end

  // staging target, the block after this one
  logic       staging_exists;
  logic       staging_first;
  logic [3:0] staging_bx;
  logic [3:0] staging_by;
  logic [3:0] staging_word;
  logic [6:0] staging_row;

  always_comb begin
    staging_exists = 1'b1;
    staging_first = 1'b0;
    staging_bx = issue_bx + 4'd1;
    staging_by = issue_by;
    if (issue_leadin) begin
      staging_first = 1'b1;
    end else if (issue_row_idle) begin
      staging_bx = 4'd0;
    end else if (issue_bx == 4'd15) begin
      staging_first = 1'b1;
      staging_by = issue_by + 4'd1;
      staging_exists = (issue_by != 4'd11);
    end
  end

  // A row's first segment always starts in word 0, at bx = 0 or at the idle
  // block. Word 8 lies past the frame, and its pixels may carry any value.
  assign staging_word = staging_first ? 4'd0 : newest_word(staging_bx);
  assign staging_row = {staging_by, 3'd0} + {4'd0, issue_step} - 7'd4;

  // position 7 row of this block
  logic       jit_first;
  logic [3:0] jit_word;
  logic [6:0] jit_row;

  assign jit_first = issue_row_idle | ((issue_bx == 4'd0) & !ROW_IDLE);
  assign jit_word = jit_first ? 4'd0 : newest_word(issue_bx);
  assign jit_row = {issue_by, 3'd0} + {4'd0, issue_step} + 7'd4;

  // reference reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_read_valid <= 1'b0;
      jit_read_valid <= 1'b0;
    end else begin
      staging_read_valid <= issue_active & staging_exists & !staging_word[3]
                            & !((staging_by == 4'd0) & !issue_step[2]);
      jit_read_valid <= issue_active & !issue_leadin & (issue_step != 3'd7) & !jit_word[3]
                        & (jit_row < 7'(FRAME_ROWS));
    end
  end

  always_ff @(posedge clk) begin
    staging_read_bank <= bank_of(staging_row);
    staging_read_address <= {line_of(staging_row), staging_word[2:0]};
    jit_read_bank <= bank_of(jit_row);
    jit_read_address <= {line_of(jit_row), jit_word[2:0]};
  end

  // step controls, in step with the reference reads
  logic       read_valid;
  logic       read_block;
  logic [2:0] read_index;
  logic [3:0] read_bx;
  logic [3:0] read_by;
  logic       read_staging_odd;
  logic       read_staging_fresh;
  logic       read_jit_odd;
  logic       read_jit_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_block <= 1'b0;
    end else begin
      read_valid <= issue_active;
      read_block <= issue_active & !issue_leadin & !issue_row_idle;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= issue_step;
    read_bx <= issue_bx;
    read_by <= issue_by;
    read_staging_odd <= staging_first ? ROW_IDLE : staging_bx[0];
    read_staging_fresh <= staging_first;
    read_jit_odd <= issue_row_idle | issue_bx[0];
    read_jit_fresh <= jit_first;
  end

  // SRAM cycle, then the cycle of the selected word
  logic       sram_valid;
  logic       sram_block;
  logic [2:0] sram_index;
  logic [3:0] sram_bx;
  logic [3:0] sram_by;
  logic       sram_staging_odd;
  logic       sram_staging_fresh;
  logic       sram_jit_odd;
  logic       sram_jit_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_block <= 1'b0;
      step_valid <= 1'b0;
      step_block <= 1'b0;
    end else begin
      sram_valid <= read_valid;
      sram_block <= read_block;
      step_valid <= sram_valid;
      step_block <= sram_block;
    end
  end

  always_ff @(posedge clk) begin
    sram_index <= read_index;
    sram_bx <= read_bx;
    sram_by <= read_by;
    sram_staging_odd <= read_staging_odd;
    sram_staging_fresh <= read_staging_fresh;
    sram_jit_odd <= read_jit_odd;
    sram_jit_fresh <= read_jit_fresh;
    step_index <= sram_index;
    step_bx <= sram_bx;
    step_by <= sram_by;
    staging_odd <= sram_staging_odd;
    staging_fresh <= sram_staging_fresh;
    jit_odd <= sram_jit_odd;
    jit_fresh <= sram_jit_fresh;
  end

endmodule
