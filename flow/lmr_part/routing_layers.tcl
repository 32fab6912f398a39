source flow/common/routing_layers.tcl

# Clock nets stay on Metal4 and Metal5, whose resistance is a quarter of
# Metal2's, which keeps the tree within its 1.8 ns share of the insertion.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
