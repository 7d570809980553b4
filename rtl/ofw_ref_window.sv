// Reference window and row-bus launch. Position n launches tile n's row, so
// every step the positions shift down one row and position 7 takes the newest
// row, merged from the word just read with the segment the row had in the
// previous block (the store) and the upper pixels of the last word read for
// it (the tails). The next block's first rows are merged the same way from
// position 0 into the staging copy, which loads the positions at step 7.
module ofw_ref_window import ofw_pkg::*; (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         step_valid,
  input  logic [2:0]                   step_index,
  input  logic                         staging_odd,
  input  logic                         staging_fresh,
  input  logic                         jit_odd,
  input  logic                         jit_fresh,

  input  logic [127:0]                 jit_word,
  input  logic [127:0]                 staging_word,

  output logic [7:0][SEGMENT_BITS-1:0] row_data
);

  // Pixel i of a segment is x = 8 * bx - HALF_DX + i. Pixels up to
  // NUM_DX - 2 survive from the previous block, the rest sit at x - 16 * W
  // in the newest word W, or in the previous word when that is negative.
  localparam int KEPT_PIXELS = NUM_DX - 1;
  localparam int KEPT_BITS = 8 * KEPT_PIXELS;
  localparam int EVEN_SHIFT = HALF_DX + 16 * ((HALF_DX + 6) / 16);
  localparam int ODD_SHIFT = HALF_DX + 16 * ((HALF_DX + 14) / 16) - 8;
  localparam int FRESH_SHIFT = HALF_DX + (ROW_IDLE ? 8 : 0);
  localparam int LOWEST_OFFSET = (KEPT_PIXELS - EVEN_SHIFT < KEPT_PIXELS - ODD_SHIFT)
                                 ? KEPT_PIXELS - EVEN_SHIFT : KEPT_PIXELS - ODD_SHIFT;
  localparam int TAIL_FIRST = (LOWEST_OFFSET < 0) ? 16 + LOWEST_OFFSET : 16;
  localparam int TAIL_PIXELS = 16 - TAIL_FIRST;
  localparam int TAIL_BITS = (TAIL_PIXELS > 0) ? 8 * TAIL_PIXELS : 8;

  logic reset;

  assign reset = !rst_n;

  // step controls
  logic       valid;
  logic [2:0] index;
  logic [1:0] odd;
  logic [1:0] fresh;
  logic       block_change;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    index <= step_index;
    odd <= {staging_odd, jit_odd};
    fresh <= {staging_fresh, jit_fresh};
  end

  assign block_change = (index == 3'd7);

  logic [SEGMENT_BITS-1:0] position [8];
  logic [SEGMENT_BITS-1:0] staging [7];
  logic [KEPT_BITS-1:0]    store [7];

  // merges, unit 0 for position 7 and unit 1 for the staging copy
  logic [1:0][KEPT_BITS-1:0]    merge_kept;
  logic [1:0][127:0]            merge_word;
  logic [1:0][TAIL_BITS-1:0]    merge_tail;
  logic [1:0][SEGMENT_BITS-1:0] merged;
  logic [1:0][TAIL_BITS-1:0]    merged_tail;

  assign merge_kept[0] = store[0];
  assign merge_kept[1] = position[0][SEGMENT_BITS-1:64];
  assign merge_word[0] = jit_word;
  assign merge_word[1] = staging_word;

  for (genvar u = 0; u < 2; u++) begin : g_merge
    for (genvar i = 0; i < SEGMENT_PIXELS; i++) begin : g_pixel
      localparam int EVEN_OFFSET = i - EVEN_SHIFT;
      localparam int ODD_OFFSET = i - ODD_SHIFT;

      // A row's first block has no older pixels and takes them from word 0.
      if (i < KEPT_PIXELS && i >= FRESH_SHIFT) begin : g_kept_fresh
        assign merged[u][8*i +: 8] = fresh[u] ? merge_word[u][8*(i-FRESH_SHIFT) +: 8]
                                              : merge_kept[u][8*i +: 8];
      end else if (i < KEPT_PIXELS) begin : g_kept
        assign merged[u][8*i +: 8] = merge_kept[u][8*i +: 8];
      end else begin : g_new
        logic [7:0] even_pixel;
        logic [7:0] odd_pixel;

        if (EVEN_OFFSET >= 0) begin : g_even_word
          assign even_pixel = merge_word[u][8*EVEN_OFFSET +: 8];
        end else begin : g_even_tail
          assign even_pixel = merge_tail[u][8*(EVEN_OFFSET+16-TAIL_FIRST) +: 8];
        end

        if (ODD_OFFSET >= 0) begin : g_odd_word
          assign odd_pixel = merge_word[u][8*ODD_OFFSET +: 8];
        end else begin : g_odd_tail
          assign odd_pixel = merge_tail[u][8*(ODD_OFFSET+16-TAIL_FIRST) +: 8];
        end

        assign merged[u][8*i +: 8] = odd[u] ? odd_pixel : even_pixel;
      end
    end

    if (TAIL_PIXELS > 0) begin : g_tail
      assign merged_tail[u] = merge_word[u][127 -: TAIL_BITS];
    end else begin : g_no_tail
      assign merged_tail[u] = '0;
    end
  end

  // positions, the row-bus launch registers
  logic [7:0] position_clk;

  for (genvar n = 0; n < 8; n++) begin : g_position
    ofw_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (position_clk[n])
    );

    logic [SEGMENT_BITS-1:0] row;

    if (n < 7) begin : g_shift
      always_ff @(posedge position_clk[n]) begin
        row <= block_change ? staging[n] : position[n+1];
      end
    end else begin : g_newest
      always_ff @(posedge position_clk[n]) begin
        row <= block_change ? merged[1] : merged[0];
      end
    end

    assign position[n] = row;
    assign row_data[n] = row;
  end

  // staging copy of the next block's rows 0 to 6, row 7 goes straight to position 7
  logic [6:0] staging_clk;

  for (genvar m = 0; m < 7; m++) begin : g_staging
    ofw_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid & (index == 3'(m))),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (staging_clk[m])
    );

    logic [SEGMENT_BITS-1:0] row;

    always_ff @(posedge staging_clk[m]) begin
      row <= merged[1];
    end

    assign staging[m] = row;
  end

  // Store of rows 8 to 14, taken from positions 1 to 7 at step 7 and shifted
  // toward store[0] at every other step. The last entry's shift input is
  // never read again before the next capture, so it takes the capture input.
  logic store_clk;

  ofw_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (store_clk)
  );

  for (genvar m = 0; m < 7; m++) begin : g_store
    if (m < 6) begin : g_shift
      always_ff @(posedge store_clk) begin
        store[m] <= block_change ? position[m+1][SEGMENT_BITS-1:64] : store[m+1];
      end
    end else begin : g_last
      always_ff @(posedge store_clk) begin
        store[m] <= position[m+1][SEGMENT_BITS-1:64];
      end
    end
  end

  // Tails rotate, the front entry belongs to the row merged in this step.
  if (TAIL_PIXELS > 0) begin : g_tails
    logic [TAIL_BITS-1:0] staging_tail [8];
    logic [TAIL_BITS-1:0] jit_tail [7];
    logic                 staging_tail_clk;
    logic                 jit_tail_clk;

    ofw_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (valid),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (staging_tail_clk)
    );

    ofw_clock_gate u_jit_gate (
      .clk       (clk),
      .enable    (valid & !block_change),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (jit_tail_clk)
    );

    always_ff @(posedge staging_tail_clk) begin
      for (int m = 0; m < 7; m++)
        staging_tail[m] <= staging_tail[m+1];
      staging_tail[7] <= merged_tail[1];
    end

    always_ff @(posedge jit_tail_clk) begin
      for (int m = 0; m < 6; m++)
        jit_tail[m] <= jit_tail[m+1];
      jit_tail[6] <= merged_tail[0];
    end

    assign merge_tail[0] = jit_tail[0];
    assign merge_tail[1] = staging_tail[0];
  end else begin : g_no_tails
    assign merge_tail = '0;
  end

endmodule
