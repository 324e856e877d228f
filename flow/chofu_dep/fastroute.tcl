# GLOBAL ROUTE CAPACITY
# All of the top's signal routing runs in the spine, and the image buffers close Metal2 to Metal4 over half
# of its length, so the spine keeps more of each layer than the partitions' setting allows.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
