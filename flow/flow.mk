# PHYSICAL FLOW
# Each level runs ORFS from the repository's root with its own config.mk, so
# every path in the configuration is relative to the checkout.
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_CORES = 4
FLOW_VARIANT ?= base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(FLOW_VARIANT)
PART_FLOW = $(ORFS) DESIGN_CONFIG=flow/lmr_part/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/lmr_top/config.mk

# KER_ANCHOR = 1 holds the kernel's configuration registers beside the
# multiplier during global placement (flow/lmr_top/ker_anchor.tcl). It is
# an experiment (run record ker_anchor), off in make signoff and every
# release run. It stays out of config.mk, whose settings the floorplan
# check reads line by line and which must hold only the released flow.
KER_ANCHOR ?= 0
ifeq ($(KER_ANCHOR),1)
TOP_FLOW += PRE_GLOBAL_PLACE_TCL=flow/lmr_top/ker_anchor.tcl \
  POST_GLOBAL_PLACE_TCL=flow/lmr_top/ker_release.tcl KER_ANCHOR_PATTERN='u_descriptor.u_mul1*'
endif

PART_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmr_part/$(FLOW_VARIANT)
TOP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmr_top/$(FLOW_VARIANT)

# PARTITION
.PHONY: lmr_part-synth lmr_part-floorplan lmr_part-global-place lmr_part-place lmr_part-abstract
lmr_part-synth:
	$(PART_FLOW) synth
lmr_part-floorplan:
	$(PART_FLOW) floorplan
lmr_part-global-place:
	$(PART_FLOW) 3_3_place_gp
lmr_part-place:
	$(PART_FLOW) place

# The top reads the partition as a macro, abstracted once its clock tree
# stands: before it the unbuffered clock net puts 4.9 ns of insertion into the
# timing model. Each view is written in a session of its own, because with
# both corners loaded the fast view takes the slow clock-to-output and hides
# hold misses at the top.
PART_ABSTRACT_SOURCE = 4_cts
PART_ABSTRACT = $(PART_FLOW) run RUN_SCRIPT=flow/common/abstract.tcl ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE)
lmr_part-abstract: lmr_part-cts
	@if [ ! -e $(PART_RESULTS)/lmr_part.lef ] || [ $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb -nt $(PART_RESULTS)/lmr_part.lef ]; then \
	  $(PART_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow && \
	  $(PART_ABSTRACT) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ && \
	  $(PART_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast; \
	fi

# Views of the routed partition, from its final database and the extracted
# parasitics, for the top's sign-off.
.PHONY: lmr_part-views
lmr_part-views: lmr_part-finish
	$(MAKE) --no-print-directory lmr_part-abstract PART_ABSTRACT_SOURCE=6_final

# TOP
.PHONY: lmr_top-synth lmr_top-floorplan lmr_top-place
lmr_top-synth:
	$(TOP_FLOW) synth
lmr_top-floorplan: lmr_part-abstract
	$(TOP_FLOW) floorplan
lmr_top-place: lmr_part-abstract
	$(TOP_FLOW) place

# ECO
# The routed top is mended on its routed database by flow/common/eco.tcl,
# on parasitics extracted as sign-off extracts them, in a variant of its own
# that starts as a copy of the routed one, so that the routed variant stays
# as it was routed. The ECO repairs timing and electrical misses only. The stock final report and GDS steps then run on the
# result. The ECO repairs to margins of 0.05 ns; the flow's hold margin of
# 0.15 ns covers the estimates before routing. A second round (below) goes on
# from the first round's result.
TOP_ECO_VARIANT = $(FLOW_VARIANT)_eco
TOP_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmr_top/$(TOP_ECO_VARIANT)
TOP_ECO_FLOW = $(ORFS) NUM_CORES=$(ECO_CORES) DESIGN_CONFIG=flow/lmr_top/config.mk FLOW_VARIANT=$(TOP_ECO_VARIANT) \
  PARTITION_VIEWS=$(PART_RESULTS)
.PHONY: lmr_top-eco
lmr_top-eco: lmr_top-finish
	$(MAKE) --no-print-directory $(TOP_ECO_RESULTS)/6_final.gds
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds flow/common/eco.tcl flow/common/eco_parasitics.tcl
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp -p $(TOP_RESULTS)/* $(TOP_ECO_RESULTS)/
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.gds
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=7_eco_parasitics
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  SETUP_SLACK_MARGIN=0.05 HOLD_SLACK_MARGIN=0.05
	$(TOP_ECO_FLOW) do-6_report do-gds

# A second round on the first round's result, extracted again. The first
# round's repair judged the nets it changed on wire load models, with no wire,
# and left setup at -0.119 ns and ten repair buffers over their capacitance
# limit (run lmr_top_close_eco). This round estimates the changed nets from
# placement with the layer capacitances scaled to the extraction (at the slow
# corner 1.2 times the platform's, the median ratio of extracted to estimated
# capacitance over 60 long nets of that run; 0.94 at the fast corner, scaled
# by sign-off's 0.88 against 1.12), repairs to wider margins, and takes the
# top's own step flow/lmr_top/eco_round2.tcl (port drivers, SRAM input
# slews and the SRAM clock window, flow/lmr_top/sram_clock_eco.tcl). Both
# rounds run on a fixed ECO_CORES threads, so that a rerun repeats them.
ECO_CORES = 12
TOP_ECO2_VARIANT = $(FLOW_VARIANT)_eco2
TOP_ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmr_top/$(TOP_ECO2_VARIANT)
TOP_ECO2_FLOW = $(ORFS) NUM_CORES=$(ECO_CORES) DESIGN_CONFIG=flow/lmr_top/config.mk FLOW_VARIANT=$(TOP_ECO2_VARIANT) \
  PARTITION_VIEWS=$(PART_RESULTS)
.PHONY: lmr_top-eco2
lmr_top-eco2: lmr_top-eco
	$(MAKE) --no-print-directory $(TOP_ECO2_RESULTS)/6_final.gds
$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.gds flow/common/eco.tcl flow/common/eco_parasitics.tcl \
  flow/lmr_top/eco_round2.tcl flow/lmr_top/sram_clock_eco.tcl
	rm -rf $(TOP_ECO2_RESULTS)
	mkdir -p $(TOP_ECO2_RESULTS)
	cp -p $(TOP_ECO_RESULTS)/* $(TOP_ECO2_RESULTS)/
	rm -f $(TOP_ECO2_RESULTS)/6_1_fill.odb $(TOP_ECO2_RESULTS)/6_final.gds $(TOP_ECO2_RESULTS)/7_eco_*.spef
	$(TOP_ECO2_FLOW) run RUN_SCRIPT=flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=7_eco_parasitics
	$(TOP_ECO2_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_TCL=flow/lmr_top/eco_round2.tcl \
	  ECO_WIRE_SCALE="slow 1.2 fast 0.94" CAP_MARGIN=30 SLEW_MARGIN=25 SETUP_SLACK_MARGIN=0.1 HOLD_SLACK_MARGIN=0.05
	$(TOP_ECO2_FLOW) do-6_report do-gds

# The top that sign-off, flat timing, scan shift and the hand-off read.
TOP_FINAL_SUFFIX = _eco2
TOP_FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmr_top/$(FLOW_VARIANT)$(TOP_FINAL_SUFFIX)

# Any other ORFS target of either level, such as lmr_part-cts or
# lmr_top-clean_place.
lmr_part-%:
	$(PART_FLOW) $*
lmr_top-%: lmr_part-abstract
	$(TOP_FLOW) $*

# FLOORPLAN CHECK
.PHONY: check-floorplan test-check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py --partition $(PART_RESULTS) \
	  $(if $(wildcard $(TOP_RESULTS)/3_3_place_gp.odb),--top $(TOP_RESULTS))

# A placed partition whose south-west bank stands in R0, with its pins toward
# the core edge, must be refused for exactly that bank.
test-check-floorplan:
	mkdir -p $(FLOW_WORK)
	python3 scripts/check_floorplan.py --partition tests/cases/floorplan_bad_orientation/partition.json \
	  > $(FLOW_WORK)/test_check_floorplan.log; test $$? -eq 1
	grep -q '^FLOORPLAN CHECK FAILED: 1 item(s): bank g_bank.*2.* pin edge$$' $(FLOW_WORK)/test_check_floorplan.log

# CI
# The partition through detailed placement, where every cell sits on a row,
# so that its grid can be traced to every supply pin, then the floorplan check.
.PHONY: lmr_part-grid-check flow-ci
lmr_part-grid-check: lmr_part-place
	GRID_ODB=$(PART_RESULTS)/3_place.odb openroad -exit -no_splash flow/common/grid_check.tcl
flow-ci: lmr_part-grid-check test-check-floorplan
	python3 scripts/check_floorplan.py --partition $(PART_RESULTS)/3_place.odb

# LAYOUT PICTURES
# A small PNG of a level's placed database, for the run records. A routed
# stage shows its signal layers instead of the cell pins.
PICTURE_STAGE = 3_place
PICTURE_LAYERS = $(if $(filter 5_% 6_%,$(PICTURE_STAGE)),Metal2.drawing Metal3.drawing Metal4.drawing TopMetal1.drawing,Metal1.pin Metal5.drawing TopMetal1.drawing TopMetal1.pin)
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
.PHONY: lmr_part-picture lmr_top-picture
lmr_part-picture lmr_top-picture: %-picture:
	mkdir -p $(FLOW_WORK)/pictures
	PICTURE_ODB=$(FLOW_WORK)/results/ihp-sg13g2/$*/$(FLOW_VARIANT)/$(PICTURE_STAGE).odb PICTURE_DEF=$(FLOW_WORK)/pictures/$*.def \
	  openroad -exit -no_splash flow/common/write_def.tcl
	PICTURE_LEFS="$(PICTURE_LEFS) $(wildcard $(PART_RESULTS)/lmr_part.lef)" PICTURE_DEF=$(FLOW_WORK)/pictures/$*.def \
	  PICTURE_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_PNG=$(FLOW_WORK)/pictures/$*.png klayout -zz -r flow/common/layout_picture.py

# The assembled top from its final GDS, with the partitions' contents and the
# macros' own metal, for the README.
.PHONY: lmr_top-picture-gds
lmr_top-picture-gds:
	mkdir -p $(FLOW_WORK)/pictures
	PICTURE_LEFS="" PICTURE_DEF=$(TOP_FINAL_RESULTS)/6_final.gds \
	  PICTURE_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  PICTURE_LAYERS="Metal2.drawing Metal3.drawing Metal4.drawing TopMetal1.drawing" PICTURE_WIDTH=1200 \
	  PICTURE_PNG=$(FLOW_WORK)/pictures/lmr_top_gds.png klayout -zz -r flow/common/layout_picture.py
