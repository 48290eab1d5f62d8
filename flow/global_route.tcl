# Global routing adjustments at size

# Loosen the lower layers
# The floorplan's 0.3 on Metal2 to Metal5 left about 400 tracks of overflow around the solver SRAM
# pins and the lane 0 statistics; these values leave under 20, all on edges with free tracks.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
