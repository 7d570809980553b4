# core clock and its ports, the reset pin bounded as an asynchronous input
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk -max 500 [get_ports pix_valid]
set_input_delay -clock core_clk -min 0 [get_ports pix_valid]
set_output_delay -clock core_clk -max 500 [get_ports pix_ready]
set_output_delay -clock core_clk -min 0 [get_ports pix_ready]
# asserted asynchronously, released through the synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# removal not timed, release resampled
set_false_path -hold -from [get_ports core_rst_n]
