SHELL := /bin/bash
.DEFAULT_GOAL := ci

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/flow.mk
include signoff/signoff.mk
include tests/bench/bench.mk
include tests/fourstate/fourstate.mk
include tests/levels/levels.mk
include tests/scan/scan.mk
include tests/flat/flat.mk
include tests/ring/ring.mk

# CONTINUOUS INTEGRATION
# Sign-off's function checks and the partition's flow run side by side; the
# flow takes four cores and sign-off eight.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function: model-selftest
	$(MAKE) --no-print-directory lock-design-bench CI_CHECKS=lock,design,bench,coverage,mutants SIGNOFF_CORES=8
	$(MAKE) --no-print-directory fourstate test-fourstate test-check-levels test-bench bench-table-fault test-handoff ring-sequences ring-replay test-ring-replay

# The flow's own makefile writes some results as side effects of others, so
# it runs one job at a time whatever the outer level does.
ci-flow:
	$(MAKE) -j1 --no-print-directory flow-ci
	$(MAKE) -j1 --no-print-directory early-part
	$(MAKE) -j1 --no-print-directory lmr_part-abstract
	$(MAKE) -j1 --no-print-directory early-top

# MODEL
.PHONY: model-selftest
model-selftest:
	python3 model/lmr_model.py selftest

# SRAM SLACK
# Every path into or out of a bank in function mode at the slow corner keeps
# 0.5 ns, judged on the partition's latest routed or globally routed database.
SRAM_STAGE ?= $(notdir $(basename $(lastword $(wildcard $(PART_RESULTS)/5_1_grt.odb $(PART_RESULTS)/6_final.odb))))
SRAM_CHECK = SRAM_ODB=$(PART_RESULTS)/$(SRAM_STAGE).odb \
  SRAM_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" \
  SRAM_PARASITICS=global_routing SRAM_PROPAGATED=1 openroad -exit -no_splash scripts/sram_slack.tcl
.PHONY: sram-slack test-sram-slack
sram-slack:
	SRAM_SDC=constraints/lmr_part/func.sdc $(SRAM_CHECK)

test-sram-slack:
	mkdir -p build/checks
	SRAM_SDC=tests/cases/sram_slack_uncertainty/func.sdc $(SRAM_CHECK) > build/checks/test_sram_slack.log 2>&1; test $$? -eq 1
	grep -q '^SRAM SLACK CHECK FAILED' build/checks/test_sram_slack.log

# FULL SIGN-OFF
# Both levels from a clean checkout to GDS, the partition's views one corner
# a session, the sign-off command on each level as a release run (every
# check, nothing open, and the figures held to runs/signoff.csv, which
# a --record run of its own writes), and the
# project's own checks. The partition's sign-off needs only the partition,
# so it runs beside the top's layout: the top's flow on RELEASE_CORES
# threads and the partition's sign-off on SIGNOFF_PART_CORES, 15 of the 15
# cores. Its log is build/signoff/lmr_part.log. Once the layouts stand,
# every step runs even when an earlier one fails, each with -k so that a
# step of several parts (bench-extra) runs them all, and the
# target fails if any did.
RELEASE_CORES ?= 12
SIGNOFF_PART_CORES ?= 3
SIGNOFF_RUN_OUT = build/signoff
SIGNOFF_RUN_FLAGS ?= --release
SIGNOFF_CHECKS = signoff-top flat-timing scan-shift-part scan-shift-top fourstate \
  check-levels sram-slack check-floorplan bench bench-extra ring-replay ring-replay-netlist
.PHONY: signoff signoff-layout signoff-part signoff-top
signoff:
	$(MAKE) -j1 --no-print-directory lmr_part-views FLOW_CORES=$(RELEASE_CORES)
	@mkdir -p $(SIGNOFF_RUN_OUT); failed=""; \
	$(MAKE) --no-print-directory signoff-part RELEASE_CORES=$(SIGNOFF_PART_CORES) \
	  > $(SIGNOFF_RUN_OUT)/lmr_part.log 2>&1 & part=$$!; \
	$(MAKE) -j1 --no-print-directory lmr_top-eco2 FLOW_CORES=$(RELEASE_CORES) || failed=" lmr_top-eco2"; \
	wait $$part || failed="$$failed signoff-part"; \
	tail -n 5 $(SIGNOFF_RUN_OUT)/lmr_part.log; \
	case "$$failed" in *lmr_top-eco2*) echo "make signoff: failed:$$failed"; exit 1;; esac; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-layout:
	$(MAKE) -j1 --no-print-directory lmr_part-views FLOW_CORES=$(RELEASE_CORES)
	$(MAKE) -j1 --no-print-directory lmr_top-eco2 FLOW_CORES=$(RELEASE_CORES)

signoff-part:
	$(SIGNOFF) run signoff/lmr_part.toml $(SIGNOFF_RUN_FLAGS) -j $(RELEASE_CORES) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_RUN_OUT)/lmr_part

signoff-top:
	$(SIGNOFF) run signoff/lmr_top.toml $(SIGNOFF_RUN_FLAGS) -j $(RELEASE_CORES) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_RUN_OUT)/lmr_top

# HAND-OFF VIEWS
# What chip integration takes from both levels once make signoff has run:
# the top's GDS, which holds the partitions, and for each level its LEF
# abstract, a Liberty view per corner, the netlist that sign-off wrote, the
# parasitics that sign-off extracted at each corner and the constraints of
# each mode. handoff-views reads the routed results and the sign-off runs
# and writes views from them, and never starts the physical flow.
HANDOFF = build/handoff
HANDOFF_CORES = 2
HANDOFF_CORNERS = slow typ fast
SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func bist shift
.PHONY: handoff handoff-views handoff-top-views test-handoff
# make handoff reads what make signoff left and never enters the physical
# flow: the flow's finish steps go by file dates, so calling them again on a
# signed-off checkout wrote the GDS again, and the manifest then rightly
# refused a GDS that sign-off had not judged. Without the sign-off runs and
# the final databases it stops and says what is missing.
HANDOFF_NEEDS = $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.gds \
  $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/lmr_part.lef \
  $(SIGNOFF_RUN_OUT)/lmr_part/layout/final.v $(SIGNOFF_RUN_OUT)/lmr_top/layout/final.v
handoff:
	@missing=; for file in $(HANDOFF_NEEDS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "make handoff: run make signoff first; missing:$$missing"; exit 1; fi
	$(MAKE) --no-print-directory handoff-views

# The top's views are written as the partition's are, one corner a session,
# from its final database, and its LEF pins then get their gate and diffusion
# areas. The top's configuration names only the partition's slow and fast
# views, so the typical one is given in the environment, where the
# configuration's list adds to it instead of replacing it. The views are
# written again when a database, partition view or script is newer.
TOP_VIEWS = $(TOP_FINAL_RESULTS)/lmr_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL_RESULTS)/lmr_top_$(corner).lib)
TOP_VIEW_INPUTS = $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PART_RESULTS)/lmr_part_$(corner).lib) \
  flow/common/abstract.tcl flow/common/abstract_antenna.py
TOP_VIEW_FLOW = ADDITIONAL_TYP_LIBS=$(PART_RESULTS)/lmr_part_typ.lib $(ORFS) NUM_CORES=$(HANDOFF_CORES) \
  DESIGN_CONFIG=flow/lmr_top/config.mk FLOW_VARIANT=$(FLOW_VARIANT)$(TOP_FINAL_SUFFIX) \
  PARTITION_VIEWS=$(PART_RESULTS) ABSTRACT_SOURCE=6_final
handoff-top-views:
	@stale=; for view in $(TOP_VIEWS); do for input in $(TOP_VIEW_INPUTS); do \
	  if [ ! -e $$view ] || [ $$input -nt $$view ]; then stale=1; fi; \
	done; done; \
	if [ -n "$$stale" ]; then \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(TOP_VIEW_FLOW) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	  done; \
	  $(TOP_VIEW_FLOW) run RUN_SCRIPT=flow/common/abstract_antenna.py RUN_LOG_NAME_STEM=abstract_antenna \
	    || { rm -f $(TOP_FINAL_RESULTS)/lmr_top.lef; exit 1; }; \
	fi

# Each hand-off file as NAME=SOURCE, for a level and its results folder.
handoff_level = $(1)/$(1).lef=$(2)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib) \
  $(1)/$(1).v=$(SIGNOFF_RUN_OUT)/$(1)/layout/final.v \
  $(1)/$(1).pg.v=$(SIGNOFF_RUN_OUT)/$(1)/layout/final.pg.v \
  $(foreach corner,$(SIGNOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(SIGNOFF_RUN_OUT)/$(1)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc=constraints/$(1)/$(mode).sdc)
HANDOFF_FILES = lmr_top/lmr_top.gds=$(TOP_FINAL_RESULTS)/6_final.gds \
  $(call handoff_level,lmr_part,$(PART_RESULTS)) $(call handoff_level,lmr_top,$(TOP_FINAL_RESULTS))
handoff_names = $(foreach file,$(1),$(firstword $(subst =, ,$(file))))

# The constraints keep their folders, so that a mode that sources another
# finds it from the hand-off's root. The manifest refuses a file that is
# missing or empty, or that differs from what sign-off judged.
handoff-views: handoff-top-views
	HANDOFF_GDS=$(TOP_FINAL_RESULTS)/6_final.gds HANDOFF_TOP=lmr_top HANDOFF_BLOCK=lmr_part \
	  HANDOFF_BLOCK_LEF=$(PART_RESULTS)/lmr_part.lef klayout -zz -r scripts/check_handoff_gds.py
	python3 scripts/handoff_manifest.py write $(HANDOFF) --target $@ --flow-work $(FLOW_WORK) \
	  --run lmr_part $(FLOW_VARIANT) $(PART_RESULTS) $(SIGNOFF_RUN_OUT)/lmr_part \
	  --run lmr_top $(FLOW_VARIANT)$(TOP_FINAL_SUFFIX) $(TOP_FINAL_RESULTS) $(SIGNOFF_RUN_OUT)/lmr_top \
	  $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py check $(HANDOFF) $(call handoff_names,$(HANDOFF_FILES))

# A complete small hand-off must pass, and then fail once a view is removed,
# once one is emptied, and once sign-off has judged another database; a top
# GDS that places the partition's empty abstract cell must fail too.
HANDOFF_CASE = tests/cases/handoff_views
HANDOFF_TEST = build/checks/handoff
HANDOFF_CASE_FILES = lmr_top/lmr_top.lef=$(HANDOFF_CASE)/flow/results/ihp-sg13g2/lmr_top/base_eco2/lmr_top.lef \
  lmr_top/lmr_top_slow_1p08V_125C.spef=$(HANDOFF_CASE)/signoff/lmr_top/parasitics/slow_1p08V_125C.spef \
  constraints/lmr_top/func.sdc=constraints/lmr_top/func.sdc
handoff_case = python3 scripts/handoff_manifest.py write $(HANDOFF_TEST)/views --target test-handoff \
  --flow-work $(HANDOFF_CASE)/flow \
  --run lmr_top base_eco2 $(HANDOFF_CASE)/flow/results/ihp-sg13g2/lmr_top/base_eco2 $(HANDOFF_CASE)/$(1)/lmr_top \
  $(HANDOFF_CASE_FILES)
HANDOFF_CASE_CHECK = python3 scripts/handoff_manifest.py check $(HANDOFF_TEST)/views $(call handoff_names,$(HANDOFF_CASE_FILES))
test-handoff:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)
	$(call handoff_case,signoff)
	$(HANDOFF_CASE_CHECK)
	rm $(HANDOFF_TEST)/views/lmr_top/lmr_top.lef
	$(HANDOFF_CASE_CHECK) > $(HANDOFF_TEST)/missing.log; test $$? -eq 1
	grep -qx 'HANDOFF CHECK FAILED: 1 item(s): lmr_top/lmr_top.lef is missing' $(HANDOFF_TEST)/missing.log
	$(call handoff_case,signoff)
	: > $(HANDOFF_TEST)/views/lmr_top/lmr_top_slow_1p08V_125C.spef
	$(HANDOFF_CASE_CHECK) > $(HANDOFF_TEST)/empty.log; test $$? -eq 1
	grep -qx 'HANDOFF CHECK FAILED: 1 item(s): lmr_top/lmr_top_slow_1p08V_125C.spef is empty' $(HANDOFF_TEST)/empty.log
	$(call handoff_case,signoff_stale) > $(HANDOFF_TEST)/stale.log; test $$? -eq 1
	grep -qx 'HANDOFF FAILED: sign-off run $(HANDOFF_CASE)/signoff_stale/lmr_top judged another $(HANDOFF_CASE)/flow/results/ihp-sg13g2/lmr_top/base_eco2/6_final.odb' \
	  $(HANDOFF_TEST)/stale.log
	CASE_GDS=$(HANDOFF_TEST)/empty_partition.gds klayout -zz -r $(HANDOFF_CASE)/empty_partition.py
	HANDOFF_GDS=$(HANDOFF_TEST)/empty_partition.gds HANDOFF_TOP=lmr_top HANDOFF_BLOCK=lmr_part \
	  HANDOFF_BLOCK_LEF=$(HANDOFF_CASE)/partition.lef klayout -zz -r scripts/check_handoff_gds.py > $(HANDOFF_TEST)/gds.log; test $$? -eq 1
	grep -qx 'GDS CHECK FAILED: cell lmr_part in $(HANDOFF_TEST)/empty_partition.gds has 0 shapes and 0 cell instances' \
	  $(HANDOFF_TEST)/gds.log
