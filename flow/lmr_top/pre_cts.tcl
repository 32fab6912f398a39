# Clock nets are routed on Metal4 and Metal5, as in the partition, so the
# trees are built with Metal4's resistance.
set_wire_rc -clock -layer Metal4
source flow/lmr_top/partition_outputs.tcl
source flow/lmr_top/clock_trunk.tcl
