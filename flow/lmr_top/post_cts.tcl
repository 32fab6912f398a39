# Port budgets count from the built tree, so the constraints are read again
# once it stands. Clock nets over the fanout limit are split first. The
# register groups, partition pins and SRAMs are balanced twice: the
# buffers of the first round stand stacked at their drivers, and the second
# round, after legalization has spread them, takes up the delay that moved.
# Then the SRAM clock pins are moved into their window, and timing is
# repaired last.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source flow/lmr_top/clock_fanout.tcl
source flow/lmr_top/clock_balance.tcl
detailed_placement
source flow/lmr_top/clock_balance.tcl
detailed_placement
source flow/lmr_part/sram_clock.tcl

repair_timing_helper
detailed_placement
