set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# spare tracks by layer: the lower layers keep a quarter for pin access, the
# upper ones, where no cell pin lies, keep less. M6 is the only horizontal
# layer across a macro (its obstructions cover M1 to M4) and the only one for
# horizontal clock trunks, and with a quarter kept it overflowed at the edges
# of the east deferred-queue SRAM and the replacement register files, which
# the trunks of the pending-entry clock gates cross
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7-$::env(MAX_ROUTING_LAYER) 0.15

# clock trunks on M5 to M7, the technology change's rule, and leaf nets on the
# signal layers. The router takes the CLK pin of a clock gate for a register
# clock pin, so the nets into clock gates miss this range and are given it net
# by net before global routing.
source $::env(CLOCK_ROUTING_TCL)
