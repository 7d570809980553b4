// Four-state reset run: no control output unknown after power-up or a mid-frame reset
`timescale 1ns/1ps
module ofw_four_state_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic [63:0] pix_data = '0;
  wire pix_ready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire wake_irq;
  wire [3:0] wake_rules;
  wire vec_valid;
  wire [3:0] vec_bx;
  wire [3:0] vec_by;
  wire [4:0] vec_dx;
  wire [2:0] vec_dy;
  wire [13:0] vec_sad;
  wire vec_moving;
  wire [8:0] scan_out;

  always #0.5 core_clk = !core_clk;
  always #2 fab_clk = !fab_clk;

  ofw_top dut (
    .core_clk, .core_rst_n, .fab_clk, .fab_rst_n,
    .pix_valid, .pix_sof, .pix_data, .pix_ready,
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hready(1'b1), .ahb_hwdata(32'd0), .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .wake_irq, .wake_rules, .vec_valid, .vec_bx, .vec_by, .vec_dx, .vec_dy, .vec_sad, .vec_moving,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(9'd0), .scan_out
  );

  // control outputs and the hub's control signals, once each reset has acted
  integer unknown = 0;
  integer vectors = 0;
  logic checking = 1'b0;

  always @(negedge core_clk)
    if (checking) begin
      if (^{pix_ready, wake_irq, wake_rules, vec_valid, vec_moving, dut.search_start, dut.search_busy,
            dut.cur_valid, dut.cur_first, dut.cur_last, dut.launch_last, dut.win_valid, dut.sram_ce, dut.sram_we} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 5)
          $display("unknown control signal at %t", $time);
      end
      if (vec_valid)
        vectors = vectors + 1;
    end

  always @(negedge fab_clk)
    if (checking && (^{ahb_hreadyout, ahb_hresp} === 1'bx)) begin
      unknown = unknown + 1;
      if (unknown < 5)
        $display("unknown AHB response at %t", $time);
    end

  // frames at full rate
  task automatic send_frames(input integer frames, input integer stop_after);
    integer beats;
    integer sent;
    sent = 0;
    repeat (frames) begin
      beats = 0;
      while (beats < 1536 && sent != stop_after) begin
        @(negedge core_clk);
        pix_valid = 1'b1;
        pix_sof = (beats == 0);
        pix_data = {$random, $random};
        #0.4;
        if (pix_ready) begin
          beats = beats + 1;
          sent = sent + 1;
        end
      end
    end
    @(negedge core_clk);
    pix_valid = 1'b0;
  endtask

  initial begin
    // power-up
    #30;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #10;
    checking = 1'b1;
    send_frames(3, -1);
    repeat (1800) @(negedge core_clk);

    // both resets in mid-frame, 20 ns, then two more frames
    send_frames(1, 700);
    checking = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #10;
    checking = 1'b1;
    send_frames(3, -1);
    repeat (1800) @(negedge core_clk);

    $display("unknown control cycles %0d, vectors %0d", unknown, vectors);
    if (unknown == 0 && vectors == 4 * 192)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
