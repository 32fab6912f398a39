source flow/common/routing_layers.tcl

# Clock nets stay on Metal4 and Metal5, as in the partition.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Every bus from the event FIFO and descriptor to the three eastern
# partitions crosses the strip above the FIFO's east half, where the macro
# blocks Metal1 to Metal3 and leaves Metal3 only 132 um between its north
# edge and the partitions. With Metal3 derated by half, 77 tiles there
# overflowed by one or two tracks; at 0.3 two tiles by the ring station's
# status registers still overflowed by one, so Metal3 takes 0.25 and the
# free Metal5 over the macro 0.1.
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal5 0.1

source flow/lmr_top/partition_antennas.tcl

# Repair at global route keeps wider margins than at placement. On the first
# routed top, nets that passed at global route with margins of 20% (slew)
# and 25% (capacitance) came out at sign-off extraction up to 16% over their
# limits: a 4.7 mm scan-out net at 1,398 fF against 1,200, and the FIFO
# macro's data pins at 0.63 ns against 0.60.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 40
