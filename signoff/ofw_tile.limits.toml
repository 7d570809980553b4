# Nowcast-OFW search tile, hardened once and placed eight times

kind = "block"
kit = "asap7"

# twice the tile's estimate of 27,000 cells
cells = 54000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the tile's share of the 2% static drop per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline fixed at RTL freeze: 76.14 x 76.14 um, the synthesized area at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 5797.3
