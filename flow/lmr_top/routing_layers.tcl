source flow/common/routing_layers.tcl

# Clock nets stay on Metal4 and Metal5, as in the partition.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

source flow/lmr_top/partition_antennas.tcl
