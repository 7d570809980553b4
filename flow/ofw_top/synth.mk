# ofw_top synthesis settings

# The tile enters as its Liberty view, so its own RTL stays out. The package
# and the clock gate wrapper are shared with the hub.
TOP_SHARED_FILES = rtl/ofw_pkg.sv rtl/ofw_clock_gate.sv
TOP_TILE_FILES = $(filter-out $(TOP_SHARED_FILES),$(shell jq -r '.files[]' designs/ofw_tile.json))
export VERILOG_FILES = $(filter-out $(TOP_TILE_FILES),$(shell jq -r '.files[]' designs/ofw_top.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/ofw_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Hierarchy is kept down to the smallest module, so that cells count by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# No adder map and no ABC pass: Yosys's own mapping, as in the tile's first
# trials (runs/tile_synthesis_trials.rst). The tile keeps the platform's
# map, for its area and SLVT share; the hub was not tried with that map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The platform sets this list after the design, so only override holds it.
# DFFHQx4 has no scan twin, and the clock gates come from the RTL wrapper.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Unpacked arrays stay registers under their own names. Inferred as
# memories, the staging tail's words were widened and renamed by the memory
# passes, and the RTL and the netlist no longer matched register for register.
export SYNTH_SLANG_ARGS = --no-implicit-memories
