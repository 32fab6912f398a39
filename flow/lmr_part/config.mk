export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lmr_part
export DESIGN_NICKNAME = lmr_part

SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist
include flow/common/sources.mk

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# FLOORPLAN
# Core 2007.36 x 1338.12 um (4182 sites by 354 rows), 3:2. The first placement
# of the real netlist held 0.286 mm2 of cells after scan replacement and
# repair_design; with 17.5% more for the tree and timing repair and the four
# banks' 1.057 mm2 this is 52% utilization. The die adds 24 sites and 3 rows
# on every side for the pins.
export DIE_AREA = 0 0 2030.40 1360.80
export CORE_AREA = 11.52 11.34 2018.88 1349.46
export MAKE_TRACKS = flow/common/make_tracks.tcl
export FASTROUTE_TCL = flow/common/routing_layers.tcl
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export IO_CONSTRAINTS = flow/lmr_part/pins.tcl
export MACRO_PLACEMENT_TCL = flow/lmr_part/macros.tcl
# The row under each bank's pin edge is cut as well: its Metal1 rail would
# otherwise overlap the bank by 10 nm and touch the macro's own Metal1.
export MACRO_PLACE_HALO = 10 1
export TAPCELL_TCL = flow/common/rows.tcl
export PDN_TCL = flow/lmr_part/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = flow/lmr_part/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# REPAIR
# Routed nets come out longer than their global-route estimate, and antenna
# diodes add load after the last repair, so slew and capacitance are repaired
# with a margin. Without it one bank's A_DOUT pin drove 76 fF against its
# 64 fF limit after routing.
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/lmr_part/pre_cts.tcl
export POST_CTS_TCL = flow/lmr_part/post_cts.tcl
# With a margin of 0.1 ns the routed partition kept only 0.02 ns of hold at
# the fast corner once extracted, and flat timing reads a block's hold a few
# picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/lmr_part/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/antennas.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

include flow/common/stages.mk
$(STAGE_RESULTS)/4_1_cts.odb: flow/lmr_part/sram_clock.tcl
$(STAGE_RESULTS)/5_1_grt.odb: flow/common/sram_antennas.tcl flow/common/routing_layers.tcl
