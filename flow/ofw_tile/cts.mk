# ofw_tile clock tree settings

# clock buffers, LVT like the flops
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Sign-off allows 60 ps of clock slew at the typical corner. The tree is built
# to that limit at the slow corner, which leaves the typical one below it.
export TILE_CLOCK_SLEW = 60
export PRE_CTS_TCL = $(TILE_SCRIPTS)/cts_setup.tcl

# Repair runs in our own hook, after the constraints are read again against
# the built tree. The flow has unset SDC_FILE by then, hence TILE_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_SCRIPTS)/cts_repair.tcl
export TILE_SDC = constraints/ofw_tile_func.sdc

# Hold is repaired with a 25 ps margin. With 15, the routed tile kept only
# 6.4 ps at FF, and a block's hold reads a few ps worse again in the top's
# flat timing.
export HOLD_SLACK_MARGIN = 25
