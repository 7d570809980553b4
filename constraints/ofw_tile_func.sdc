# ofw_tile, functional mode (ps, fF)

# the sign-off command's port-budget helper (at_mean_arrival): budgets
# count from this layout's mean clock arrival
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test inputs are held low in functional operation. The flow frees both again
# so that the scan paths get hold repair.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Until the chip's own are known: a BUFx2, the smallest buffer the flow may
# use, drives each input, and each output sees 10 fF, about an input pin
# and 50 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# row bus, current row and reset copy from the hub
set hub_inputs [get_ports {row_data[*] row_dy_ok cur_data[*] cur_valid cur_first cur_last cur_dx_ok[*] core_rst_n}]
set_input_delay {*}$outside -max 550 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs

# block result to the hub
set hub_outputs [get_ports {best_valid best_sad[*] best_dx[*]}]
set_output_delay {*}$outside -max 550 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# test access, timed like the hub ports
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set test_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max 550 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
