# Timing repair against the built tree

# The port budgets count from the registers' mean clock arrival, which the
# SDC only measures once ::clock_tree_built is set. Reading the SDC again
# also brings back the test inputs' case analysis, so they are freed again.
set ::clock_tree_built 1
source $::env(TILE_SDC)
source [file join [file dirname [info script]] free_test_inputs.tcl]
estimate_parasitics -placement

# Repair stays at 4 threads whatever NUM_CORES says, since other runs share
# the machine.
set_thread_count 4
repair_timing_helper -setup -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
tile_stage_report cts
