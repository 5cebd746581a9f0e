# ==============================================================================
# routing_layers.tcl  Signal layers and global-route capacity after placement
# ==============================================================================

# Metal2 and Metal3 carry the cell pins, so the global route leaves them the
# most room for detailed routing.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
