// A ready port gated by the output of a reset synchronizer whose first
// stage is cleared by the pin, as the intake formed pix_ready
module ofw_top (core_clk, core_rst_n, pix_valid, pix_ready);
  input core_clk;
  input core_rst_n;
  input pix_valid;
  output pix_ready;
  wire release_n, release, rst_n_sync_n, rst_n_sync, ready_n, ready, one;
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R stage (.CLK(core_clk), .D(one), .RESETN(core_rst_n), .SETN(one), .QN(release_n));
  INVx1_ASAP7_75t_R stage_inv (.A(release_n), .Y(release));
  DFFASRHQNx1_ASAP7_75t_R sync (.CLK(core_clk), .D(release), .RESETN(core_rst_n), .SETN(one), .QN(rst_n_sync_n));
  INVx1_ASAP7_75t_R sync_inv (.A(rst_n_sync_n), .Y(rst_n_sync));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(core_clk), .D(pix_valid), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inv (.A(ready_n), .Y(ready));
  AND2x2_ASAP7_75t_R gate (.A(ready), .B(rst_n_sync), .Y(pix_ready));
endmodule
