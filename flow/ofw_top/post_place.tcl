# After detailed placement: supplies of the repair buffers

# Placement repair adds buffers with open supply pins, and the flow connects
# them only at its final report.
global_connect
