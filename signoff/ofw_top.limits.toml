# Nowcast-OFW block: hub, eight search tiles and nine SRAMs

kind = "block"
kit = "asap7"

# twice the hub's own estimate of 19,000 cells
cells = 38000

# crossings between core_clk and fab_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# pixel stream from the ISP downscaler, bottom edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite from the fabric, bottom edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# wake and vectors to the microcontroller, notch inner edge
[[timing.port]]
name = "wake_*"
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vec_*"
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan chains at the tester's 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the top's share of the 2% static drop per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# the sustained workload prints FIGURE frame_cycles N, the longest interval between consecutive frames' last vectors
[[goal]]
figure = "bench_frame_cycles"
max = 1699

# outline fixed at RTL freeze: bounding box 340.524 um wide and twice the notch's
# lower edge high (386.82 um with the lower part as built), so that the notch is
# exactly the upper-right quarter; the bound allows snapping to the row grid
[[goal]]
figure = "die_area_um2"
max = 131850
