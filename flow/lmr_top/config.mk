export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lmr_top
export DESIGN_NICKNAME = lmr_top

SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
include flow/common/sources.mk

# PARTITION ABSTRACT
PARTITION_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/lmr_part/$(or $(FLOW_VARIANT),base)
export SYNTH_BLACKBOXES = lmr_part
export SYNTH_CANONICALIZE_TCL = flow/lmr_top/synth_canonicalize.tcl
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/lmr_part.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/lmr_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/lmr_part_fast.lib
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/6_final.gds

# CORNERS
# Synthesis maps against the slow kit views alone, so that it does not wait
# for the partition's views. The bank's view is among them only so that the
# partition's RTL, read but not built here, elaborates.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS) RM_IHPSG13_2P_1024x32_c2_bm_bist,$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# FLOORPLAN
# Four partitions of 2030.40 x 1360.80 um in a row with 40 um channels make the
# core 8241.60 um wide (17170 sites). Below them the logic strip is 351.54 um,
# so the core is 453 rows (1712.34 um) high. The die adds 24 sites and 3 rows
# on every side for the pins.
export DIE_AREA = 0 0 8264.64 1735.02
export CORE_AREA = 11.52 11.34 8253.12 1723.68
export PARTITION_CHANNEL = 40.0
# The partition's banks start 11.52 um inside its outline, at its core edge.
export PARTITION_BANK_INSET = 11.52
export MAKE_TRACKS = flow/common/make_tracks.tcl
export FASTROUTE_TCL = flow/common/routing_layers.tcl
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export IO_CONSTRAINTS = flow/lmr_top/pins.tcl
export MACRO_PLACEMENT_TCL = flow/lmr_top/macros.tcl
# The x halo keeps the 40 um channels free of rows, so they carry only wires.
# The y halo cuts every row that starts less than 2.5 um from a macro edge.
# Over an SRAM such a row would put its cells' N-well within the 1.8 um of
# P-well that the kit's NW.b1 rule wants from the macro's own N-well, which
# reaches 0.225 um past its outline. Under the partitions it removes the
# strip's last row, whose VDD rail would lie half inside their Metal1
# obstruction, so that the strip's top rail stands 3.78 um below them.
export MACRO_PLACE_HALO = 20 2.5
export TAPCELL_TCL = flow/common/rows.tcl
export PDN_TCL = flow/lmr_top/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = flow/lmr_top/pins.tcl
# The top stitches its own flops into scan_in[11:0] to scan_out[11:0]; the
# other ports pass the partitions' chains.
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = 12
# REPAIR
# As in the partition: slew and capacitance keep a margin for routed nets
# that come out longer than their estimate and for the diodes added later.
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# CLOCK TREE
# After the tree the taps and partition pins are balanced
# (flow/lmr_top/post_cts.tcl), and then the partition's steps run.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The trunks of flow/lmr_top/clock_trunk.tcl cross the strip; the tree
# builder only grows the local trees under their taps and clock gates. A
# buffer every 400 um, since each stage is mostly the buffer's own delay and
# a Metal4 span of that length adds only a few picoseconds.
export CTS_BUF_DISTANCE = 400
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/lmr_top/pre_cts.tcl
export POST_CTS_TCL = flow/lmr_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/lmr_top/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/antennas.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

include flow/common/stages.mk
$(STAGE_RESULTS)/4_1_cts.odb: flow/lmr_part/sram_clock.tcl flow/lmr_top/clock_trunk.tcl flow/lmr_top/clock_balance.tcl \
  flow/lmr_top/clock_fanout.tcl flow/lmr_top/partition_outputs.tcl
$(STAGE_RESULTS)/5_1_grt.odb: flow/common/sram_antennas.tcl flow/lmr_top/partition_antennas.tcl flow/common/routing_layers.tcl
