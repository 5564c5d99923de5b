# Global routing layers and capacity
# Metal1 is mostly left to pin access, and Metal2 and Metal3 carry the macros' pin escapes. The replay channel
# needs most of the horizontal tracks, so Metal1 and Metal3 keep less in reserve than is usual on this kit;
# detailed routing closes with these reserves.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 0.6
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
