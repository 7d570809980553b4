# ofw_top clock tree settings

# clock buffers, LVT like the flops
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Sign-off allows 60 ps of clock slew at the typical corner. The tree is built
# to that limit at the slow corner, as in the tile.
export TOP_CLOCK_SLEW = 60
export PRE_CTS_TCL = $(TOP_SCRIPTS)/cts_setup.tcl

# Repair runs in our own hook, after the constraints are read again against
# the built tree. The flow has unset SDC_FILE by then, hence TOP_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_repair.tcl
export TOP_SDC = constraints/ofw_top_func.sdc

# Hold is repaired to 20 ps at the tree. In the block's routed runs it lost
# 18 to 22 ps from global routing to sign-off (+19.3 to +1.6 and +17.2 to
# -5.1 ps, runs/runs.rst); the ECO repairs what is left.
export HOLD_SLACK_MARGIN = 20
