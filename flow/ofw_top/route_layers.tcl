# Global route capacity by layer

# The hub's cells are reached on M2 and M3. M4 to M7 carry the buses between
# the hub, the tiles and the SRAM row, and their straps are already
# obstructions to the global router, so they keep more than the platform's
# 0.25 of their tracks.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
