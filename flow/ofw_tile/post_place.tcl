# After detailed placement: supplies of the repair buffers, then the chain

# Placement repair adds buffers with open supply pins, and the flow connects
# them only at its final report, so the placed database would fail its own
# supply check.
global_connect

source [file join [file dirname [info script]] scan_check.tcl]
