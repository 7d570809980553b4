# Clock tree wires and slew limit

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 at 12 to 20.
set_wire_rc -clock -layer M5

set_max_transition -clock_path $::env(TILE_CLOCK_SLEW) [all_clocks]
