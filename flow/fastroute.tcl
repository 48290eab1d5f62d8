# Global routing layers

# Route signals up to TopMetal1
# TopMetal2 belongs to the chip grid, so no signal goes above TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Leave room on the lower layers
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_global_routing_layer_adjustment TopMetal1 0.5
