# Signal layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Along the north strip only Metal3 and Metal5 run east to west, and the
# FIFOs block Metal3 over most of the strip's height, so those two keep
# most of their tracks. Metal2 keeps room for pin access.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.1
