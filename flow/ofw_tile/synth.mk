# ofw_tile synthesis settings

export VERILOG_FILES = $(shell jq -r '.files[]' designs/ofw_tile.json)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/ofw_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC

# LVT first gives the flops, adders and clock buffers, and leaves SLVT to the
# critical paths, about a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The platform's full-adder map and Yosys's own ABC pass stay. An empty adder
# map with -noabc placed with 48 ps more setup slack, but 15% more area and
# 28.2% SLVT, over the specification's 28%.

# The platform sets this list after the design, so only override holds it.
# DFFHQx4 has no scan twin, and the scan and gate cells come from our own
# scripts and the RTL wrapper.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
