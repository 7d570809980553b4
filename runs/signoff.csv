name,figure,value
ofw_tile,bench_frame_cycles,1644
ofw_tile,cell_area_um2,3349.2
ofw_tile,core_area_um2,5473.04
ofw_tile,die_area_um2,5797.3
ofw_tile,excepted_endpoints,0
ofw_tile,exceptions,4
ofw_tile,hold_slack_ns,0.019186
ofw_tile,period_ns,1
ofw_tile,power_mw,11.0919
ofw_tile,setup_slack_ns,0.03457
ofw_tile,synth_cells,25485
ofw_tile,timed_endpoints,8860
ofw_tile,wire_length_um,103314
ofw_top,bench_frame_cycles,1644
ofw_top,cell_area_um2,6095.55
ofw_top,core_area_um2,131568
ofw_top,die_area_um2,131752
ofw_top,excepted_endpoints,1120
ofw_top,exceptions,16
ofw_top,hold_slack_ns,0.003045
ofw_top,max_delays_ns,1
ofw_top,period_ns,1
ofw_top,power_mw,168.301
ofw_top,setup_slack_ns,0.027873
ofw_top,synth_cells,30320
ofw_top,timed_endpoints,40840
ofw_top,wire_length_um,698008
