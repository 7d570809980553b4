# ofw_top, functional mode (ps, fF)

# the sign-off command's port-budget helper (at_mean_arrival): budgets
# count from this layout's mean clock arrival
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Test inputs are held low in functional operation. The clock gates then
# follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its own delays get twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# Until the chip's own are known: a BUFx2, the smallest buffer the flow may
# use, drives each input, and each output sees 10 fF, about an input pin
# and 50 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# pixel stream from the ISP downscaler
set pixel_inputs [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$core_outside -max 500 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 500 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_ready]

# wake and vectors to the microcontroller
set wake_outputs [get_ports {wake_irq wake_rules[*] vec_*}]
set_output_delay {*}$core_outside -max 350 $wake_outputs
set_output_delay {*}$core_outside -min 0 $wake_outputs

# AHB-Lite from the fabric
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 1800 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1800 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan chains, 0 to 7 on the core clock and 8 on the fabric clock
# Nothing is shifted in this mode, but the chain ends are still timed. Each
# core chain starts in its tile, as the RTL connects it, up to 350 um from
# the bottom edge, so the inputs get only a nominal 100 ps outside. The
# outputs leave from hub flops and get the budget of the other pins of their
# clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 1800 [get_ports {scan_in[8]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab_outside -max 1800 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[8]}]

# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so the pins only need to settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Removal at the reset synchronizers is not timed, since release is resampled.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Every signal from the core to the fabric domain passes a two-flop
# synchronizer or is held stable under one, so one core period is enough.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same holds from the fabric to the core domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them is not defined.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Likewise from the fabric to the core domain.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
