set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock trunks on M5 to M7, the technology change's rule; leaf nets stay on the signal layers
source $::env(CLOCK_ROUTING_TCL)

