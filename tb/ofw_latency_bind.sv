// Hub latency monitor in every ofw_top
bind ofw_top ofw_latency_monitor u_latency_monitor (
  .core_clk         (core_clk),
  .core_rst_int_n   (core_rst_int_n),
  .reference_slot   (reference_slot),
  .jit_read_valid   (jit_read_valid),
  .jit_read_bank    (jit_read_bank),
  .jit_read_address (jit_read_address),
  .sram_ce          (sram_ce),
  .sram_we          (sram_we),
  .sram_address     (sram_address),
  .step_block       (step_block),
  .step_index       (step_index),
  .step_bx          (step_bx),
  .step_by          (step_by),
  .win_valid        (win_valid),
  .win_bx           (win_bx),
  .win_by           (win_by)
);
