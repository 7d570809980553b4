// Nowcast-OFW block: hub logic, eight search tiles and the nine-SRAM frame store
module ofw_top import ofw_pkg::*; (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [63:0] pix_data,
  output logic        pix_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        wake_irq,
  output logic [3:0]  wake_rules,
  output logic        vec_valid,
  output logic [3:0]  vec_bx,
  output logic [3:0]  vec_by,
  output logic [4:0]  vec_dx,
  output logic [2:0]  vec_dy,
  output logic [13:0] vec_sad,
  output logic        vec_moving,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic       core_rst_int_n;
  logic       fab_rst_sync_n;
  logic       fab_rst_stage_n;
  logic       fab_rst_int_n;
  logic       intake_rst_stage_n;
  logic       intake_rst_n;
  logic [7:0] tile_rst_n;

  ofw_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_int_n)
  );

  ofw_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .rst_n_sync (fab_rst_sync_n)
  );

  // The fabric side and the intake drive ports that the neighbours sample, so
  // their resets are asserted at an edge, two registers after the synchronizer.
  always_ff @(posedge fab_clk) begin
    fab_rst_stage_n <= fab_rst_sync_n;
    fab_rst_int_n <= fab_rst_stage_n;
  end

  always_ff @(posedge core_clk) begin
    intake_rst_stage_n <= core_rst_int_n;
    intake_rst_n <= intake_rst_stage_n;
  end

  // One copy per tile, placed by its pins.
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {8{core_rst_int_n}};
  end

  // pixel intake and slot roles
  logic         frame_done;
  logic         frame_drop;
  logic         slot_free;
  logic         search_start;
  logic         search_busy;
  logic [7:0]   frame_number;
  logic [2:0]   incoming_slot;
  logic [2:0]   current_slot;
  logic [2:0]   reference_slot;
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  ofw_intake u_intake (
    .clk           (core_clk),
    .rst_n         (intake_rst_n),
    .test_mode     (test_mode),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .slot_free     (slot_free),
    .frame_done    (frame_done),
    .frame_drop    (frame_drop),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ofw_slot_ctrl u_slot_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .frame_done     (frame_done),
    .frame_drop     (frame_drop),
    .search_busy    (search_busy),
    .incoming_slot  (incoming_slot),
    .current_slot   (current_slot),
    .reference_slot (reference_slot),
    .slot_free      (slot_free),
    .search_start   (search_start),
    .frame_number   (frame_number)
  );

  // block schedule
  logic       cur_read_valid;
  logic [2:0] cur_read_bank;
  logic [7:0] cur_read_address;
  logic       jit_read_valid;
  logic [2:0] jit_read_bank;
  logic [7:0] jit_read_address;
  logic       staging_read_valid;
  logic [2:0] staging_read_bank;
  logic [7:0] staging_read_address;
  logic       step_valid;
  logic       step_block;
  logic [2:0] step_index;
  logic [3:0] step_bx;
  logic [3:0] step_by;
  logic       staging_odd;
  logic       staging_fresh;
  logic       jit_odd;
  logic       jit_fresh;

  ofw_scheduler u_scheduler (
    .clk                  (core_clk),
    .rst_n                (core_rst_int_n),
    .search_start         (search_start),
    .search_busy          (search_busy),
    .cur_read_valid       (cur_read_valid),
    .cur_read_bank        (cur_read_bank),
    .cur_read_address     (cur_read_address),
    .jit_read_valid       (jit_read_valid),
    .jit_read_bank        (jit_read_bank),
    .jit_read_address     (jit_read_address),
    .staging_read_valid   (staging_read_valid),
    .staging_read_bank    (staging_read_bank),
    .staging_read_address (staging_read_address),
    .step_valid           (step_valid),
    .step_block           (step_block),
    .step_index           (step_index),
    .step_bx              (step_bx),
    .step_by              (step_by),
    .staging_odd          (staging_odd),
    .staging_fresh        (staging_fresh),
    .jit_odd              (jit_odd),
    .jit_fresh            (jit_fresh)
  );

  // frame store
  logic [8:0]        sram_ce;
  logic [8:0]        sram_we;
  logic [8:0][7:0]   sram_address;
  logic [8:0][127:0] sram_read_data;
  logic [127:0]      jit_word;
  logic [127:0]      staging_word;
  logic [127:0]      cur_word;

  ofw_frame_store u_frame_store (
    .clk                  (core_clk),
    .rst_n                (core_rst_int_n),
    .test_mode            (test_mode),
    .incoming_slot        (incoming_slot),
    .current_slot         (current_slot),
    .reference_slot       (reference_slot),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .jit_read_valid       (jit_read_valid),
    .jit_read_bank        (jit_read_bank),
    .jit_read_address     (jit_read_address),
    .staging_read_valid   (staging_read_valid),
    .staging_read_bank    (staging_read_bank),
    .staging_read_address (staging_read_address),
    .cur_read_valid       (cur_read_valid),
    .cur_read_bank        (cur_read_bank),
    .cur_read_address     (cur_read_address),
    .sram_ce              (sram_ce),
    .sram_we              (sram_we),
    .sram_address         (sram_address),
    .sram_read_data       (sram_read_data),
    .jit_word             (jit_word),
    .staging_word         (staging_word),
    .cur_word             (cur_word)
  );

  // The write data comes straight from the intake's word halves, which hold
  // for the cycle after the pins are registered.
  ofw_sram u_sram0 (
    .clk        (core_clk),
    .ce         (sram_ce[0]),
    .we         (sram_we[0]),
    .address    (sram_address[0]),
    .write_data (write_data),
    .read_data  (sram_read_data[0])
  );

  ofw_sram u_sram1 (
    .clk        (core_clk),
    .ce         (sram_ce[1]),
    .we         (sram_we[1]),
    .address    (sram_address[1]),
    .write_data (write_data),
    .read_data  (sram_read_data[1])
  );

  ofw_sram u_sram2 (
    .clk        (core_clk),
    .ce         (sram_ce[2]),
    .we         (sram_we[2]),
    .address    (sram_address[2]),
    .write_data (write_data),
    .read_data  (sram_read_data[2])
  );

  ofw_sram u_sram3 (
    .clk        (core_clk),
    .ce         (sram_ce[3]),
    .we         (sram_we[3]),
    .address    (sram_address[3]),
    .write_data (write_data),
    .read_data  (sram_read_data[3])
  );

  ofw_sram u_sram4 (
    .clk        (core_clk),
    .ce         (sram_ce[4]),
    .we         (sram_we[4]),
    .address    (sram_address[4]),
    .write_data (write_data),
    .read_data  (sram_read_data[4])
  );

  ofw_sram u_sram5 (
    .clk        (core_clk),
    .ce         (sram_ce[5]),
    .we         (sram_we[5]),
    .address    (sram_address[5]),
    .write_data (write_data),
    .read_data  (sram_read_data[5])
  );

  ofw_sram u_sram6 (
    .clk        (core_clk),
    .ce         (sram_ce[6]),
    .we         (sram_we[6]),
    .address    (sram_address[6]),
    .write_data (write_data),
    .read_data  (sram_read_data[6])
  );

  ofw_sram u_sram7 (
    .clk        (core_clk),
    .ce         (sram_ce[7]),
    .we         (sram_we[7]),
    .address    (sram_address[7]),
    .write_data (write_data),
    .read_data  (sram_read_data[7])
  );

  ofw_sram u_sram8 (
    .clk        (core_clk),
    .ce         (sram_ce[8]),
    .we         (sram_we[8]),
    .address    (sram_address[8]),
    .write_data (write_data),
    .read_data  (sram_read_data[8])
  );

  // reference window and current row
  logic [7:0][SEGMENT_BITS-1:0] row_data;
  logic [1:0][63:0]             cur_data;
  logic [1:0]                   cur_valid;
  logic [1:0]                   cur_first;
  logic [1:0]                   cur_last;
  logic [1:0][NUM_DX-1:0]       cur_dx_ok;
  logic [7:0]                   row_dy_ok;
  logic                         launch_last;
  logic [3:0]                   launch_bx;
  logic [3:0]                   launch_by;

  ofw_ref_window u_ref_window (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .test_mode     (test_mode),
    .step_valid    (step_valid),
    .step_index    (step_index),
    .staging_odd   (staging_odd),
    .staging_fresh (staging_fresh),
    .jit_odd       (jit_odd),
    .jit_fresh     (jit_fresh),
    .jit_word      (jit_word),
    .staging_word  (staging_word),
    .row_data      (row_data)
  );

  ofw_cur_row u_cur_row (
    .clk         (core_clk),
    .rst_n       (core_rst_int_n),
    .test_mode   (test_mode),
    .step_valid  (step_valid),
    .step_block  (step_block),
    .step_index  (step_index),
    .step_bx     (step_bx),
    .step_by     (step_by),
    .cur_word    (cur_word),
    .cur_data    (cur_data),
    .cur_valid   (cur_valid),
    .cur_first   (cur_first),
    .cur_last    (cur_last),
    .cur_dx_ok   (cur_dx_ok),
    .row_dy_ok   (row_dy_ok),
    .launch_last (launch_last),
    .launch_bx   (launch_bx),
    .launch_by   (launch_by)
  );

  // search tiles, tile n for dy = n - 4
  logic [7:0]      tile_best_valid;
  logic [8*14-1:0] tile_best_sad;
  logic [8*5-1:0]  tile_best_dx;
  logic [7:0]      tile_scan_out;

  ofw_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[0]),
    .row_data   (row_data[0]),
    .row_dy_ok  (row_dy_ok[0]),
    .cur_data   (cur_data[0]),
    .cur_valid  (cur_valid[0]),
    .cur_first  (cur_first[0]),
    .cur_last   (cur_last[0]),
    .cur_dx_ok  (cur_dx_ok[0]),
    .best_valid (tile_best_valid[0]),
    .best_sad   (tile_best_sad[14*0 +: 14]),
    .best_dx    (tile_best_dx[5*0 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  ofw_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[1]),
    .row_data   (row_data[1]),
    .row_dy_ok  (row_dy_ok[1]),
    .cur_data   (cur_data[0]),
    .cur_valid  (cur_valid[0]),
    .cur_first  (cur_first[0]),
    .cur_last   (cur_last[0]),
    .cur_dx_ok  (cur_dx_ok[0]),
    .best_valid (tile_best_valid[1]),
    .best_sad   (tile_best_sad[14*1 +: 14]),
    .best_dx    (tile_best_dx[5*1 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  ofw_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[2]),
    .row_data   (row_data[2]),
    .row_dy_ok  (row_dy_ok[2]),
    .cur_data   (cur_data[0]),
    .cur_valid  (cur_valid[0]),
    .cur_first  (cur_first[0]),
    .cur_last   (cur_last[0]),
    .cur_dx_ok  (cur_dx_ok[0]),
    .best_valid (tile_best_valid[2]),
    .best_sad   (tile_best_sad[14*2 +: 14]),
    .best_dx    (tile_best_dx[5*2 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  ofw_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[3]),
    .row_data   (row_data[3]),
    .row_dy_ok  (row_dy_ok[3]),
    .cur_data   (cur_data[0]),
    .cur_valid  (cur_valid[0]),
    .cur_first  (cur_first[0]),
    .cur_last   (cur_last[0]),
    .cur_dx_ok  (cur_dx_ok[0]),
    .best_valid (tile_best_valid[3]),
    .best_sad   (tile_best_sad[14*3 +: 14]),
    .best_dx    (tile_best_dx[5*3 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  ofw_tile u_tile4 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[4]),
    .row_data   (row_data[4]),
    .row_dy_ok  (row_dy_ok[4]),
    .cur_data   (cur_data[1]),
    .cur_valid  (cur_valid[1]),
    .cur_first  (cur_first[1]),
    .cur_last   (cur_last[1]),
    .cur_dx_ok  (cur_dx_ok[1]),
    .best_valid (tile_best_valid[4]),
    .best_sad   (tile_best_sad[14*4 +: 14]),
    .best_dx    (tile_best_dx[5*4 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  ofw_tile u_tile5 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[5]),
    .row_data   (row_data[5]),
    .row_dy_ok  (row_dy_ok[5]),
    .cur_data   (cur_data[1]),
    .cur_valid  (cur_valid[1]),
    .cur_first  (cur_first[1]),
    .cur_last   (cur_last[1]),
    .cur_dx_ok  (cur_dx_ok[1]),
    .best_valid (tile_best_valid[5]),
    .best_sad   (tile_best_sad[14*5 +: 14]),
    .best_dx    (tile_best_dx[5*5 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  ofw_tile u_tile6 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[6]),
    .row_data   (row_data[6]),
    .row_dy_ok  (row_dy_ok[6]),
    .cur_data   (cur_data[1]),
    .cur_valid  (cur_valid[1]),
    .cur_first  (cur_first[1]),
    .cur_last   (cur_last[1]),
    .cur_dx_ok  (cur_dx_ok[1]),
    .best_valid (tile_best_valid[6]),
    .best_sad   (tile_best_sad[14*6 +: 14]),
    .best_dx    (tile_best_dx[5*6 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  ofw_tile u_tile7 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[7]),
    .row_data   (row_data[7]),
    .row_dy_ok  (row_dy_ok[7]),
    .cur_data   (cur_data[1]),
    .cur_valid  (cur_valid[1]),
    .cur_first  (cur_first[1]),
    .cur_last   (cur_last[1]),
    .cur_dx_ok  (cur_dx_ok[1]),
    .best_valid (tile_best_valid[7]),
    .best_sad   (tile_best_sad[14*7 +: 14]),
    .best_dx    (tile_best_dx[5*7 +: 5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

  // The chains are stitched by the flow, core chain n through the hub and then u_tile<n>.
  assign scan_out = 9'd0;

  // reduce, vote and rules
  logic        win_valid;
  logic [3:0]  win_bx;
  logic [3:0]  win_by;
  logic [4:0]  win_dx;
  logic [2:0]  win_dy;
  logic [13:0] win_sad;
  logic        fire_valid;
  logic [3:0]  fire_rules;
  logic [7:0]  fire_frame;
  logic [31:0] fire_count;
  logic        cfg_vec_en;
  logic [13:0] cfg_sad_threshold;
  logic [3:0]  cfg_min_agree;
  logic [95:0] cfg_rules;

  ofw_reduce u_reduce (
    .clk             (core_clk),
    .rst_n           (core_rst_int_n),
    .tile_best_valid (tile_best_valid),
    .tile_best_sad   (tile_best_sad),
    .tile_best_dx    (tile_best_dx),
    .launch_last     (launch_last),
    .launch_bx       (launch_bx),
    .launch_by       (launch_by),
    .win_valid       (win_valid),
    .win_bx          (win_bx),
    .win_by          (win_by),
    .win_dx          (win_dx),
    .win_dy          (win_dy),
    .win_sad         (win_sad)
  );

  ofw_vote u_vote (
    .clk               (core_clk),
    .rst_n             (core_rst_int_n),
    .test_mode         (test_mode),
    .win_valid         (win_valid),
    .win_bx            (win_bx),
    .win_by            (win_by),
    .win_dx            (win_dx),
    .win_dy            (win_dy),
    .win_sad           (win_sad),
    .frame_start       (search_start),
    .frame_number      (frame_number),
    .cfg_vec_en        (cfg_vec_en),
    .cfg_sad_threshold (cfg_sad_threshold),
    .cfg_min_agree     (cfg_min_agree),
    .cfg_rules         (cfg_rules),
    .vec_valid         (vec_valid),
    .vec_bx            (vec_bx),
    .vec_by            (vec_by),
    .vec_dx            (vec_dx),
    .vec_dy            (vec_dy),
    .vec_sad           (vec_sad),
    .vec_moving        (vec_moving),
    .fire_valid        (fire_valid),
    .fire_rules        (fire_rules),
    .fire_frame        (fire_frame),
    .fire_count        (fire_count)
  );

  // crossings and register file
  logic         cfg_req;
  logic [114:0] cfg_data;
  logic         cfg_ack;
  logic         clear_req;
  logic [7:0]   clear_count;
  logic         clear_ack;
  logic         record_req;
  logic [17:0]  record_data;
  logic         record_ack;

  ofw_core_cross u_core_cross (
    .clk               (core_clk),
    .rst_n             (core_rst_int_n),
    .test_mode         (test_mode),
    .fab_rst_int_n     (fab_rst_int_n),
    .cfg_req           (cfg_req),
    .cfg_data          (cfg_data),
    .cfg_ack           (cfg_ack),
    .clear_req         (clear_req),
    .clear_count       (clear_count),
    .clear_ack         (clear_ack),
    .record_req        (record_req),
    .record_data       (record_data),
    .record_ack        (record_ack),
    .fire_valid        (fire_valid),
    .fire_rules        (fire_rules),
    .fire_frame        (fire_frame),
    .fire_count        (fire_count),
    .cfg_vec_en        (cfg_vec_en),
    .cfg_sad_threshold (cfg_sad_threshold),
    .cfg_min_agree     (cfg_min_agree),
    .cfg_rules         (cfg_rules),
    .wake_irq          (wake_irq),
    .wake_rules        (wake_rules)
  );

  ofw_regfile u_regfile (
    .clk            (fab_clk),
    .rst_n          (fab_rst_int_n),
    .test_mode      (test_mode),
    .core_rst_int_n (core_rst_int_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .clear_req      (clear_req),
    .clear_count    (clear_count),
    .clear_ack      (clear_ack),
    .record_req     (record_req),
    .record_data    (record_data),
    .record_ack     (record_ack),
    .wake_irq       (wake_irq),
    .wake_rules     (wake_rules)
  );

endmodule
