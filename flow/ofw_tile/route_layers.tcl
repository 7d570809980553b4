# Global route capacity by layer

# Cell pins are reached on M2, which also carries a rail at every row edge,
# so it keeps the most room for the detailed router. The straps on M5 and M6
# are already obstructions to the global router, so the upper layers need
# less than the platform's 0.25.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
