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

# CONTINUOUS INTEGRATION
# Sign-off's function checks and the partition's flow run side by side; the
# flow takes four cores and sign-off eight.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function: model-selftest
	$(MAKE) --no-print-directory lock-design-bench CI_CHECKS=lock,design,bench,coverage,mutants SIGNOFF_CORES=8
	$(MAKE) --no-print-directory fourstate test-fourstate test-check-levels test-bench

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
# threads and the partition's sign-off on SIGNOFF_PART_CORES, 14 of the 15
# cores. Its log is build/signoff/lmr_part.log. Once the layouts stand,
# every step runs even when an earlier one fails, each with -k so that a
# step of several parts (bench-extra) runs them all, and the
# target fails if any did.
RELEASE_CORES ?= 8
SIGNOFF_PART_CORES ?= 6
SIGNOFF_RUN_OUT = build/signoff
SIGNOFF_RUN_FLAGS ?= --release
SIGNOFF_CHECKS = signoff-top flat-timing scan-shift-part scan-shift-top fourstate \
  check-levels sram-slack check-floorplan bench bench-extra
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
# What chip integration takes from each level: GDS, netlist, the flow's
# extracted SPEF and the mode constraints, and for the partition its LEF and
# a Liberty view per corner. Sign-off's own extraction at every corner stays
# in each level's sign-off run folder, under parasitics.
HANDOFF = build/handoff
.PHONY: handoff
handoff: signoff-layout
	mkdir -p $(HANDOFF)/lmr_part $(HANDOFF)/lmr_top
	for level in lmr_part lmr_top; do \
	  results=$(FLOW_WORK)/results/ihp-sg13g2/$$level/$(FLOW_VARIANT)$$([ $$level = lmr_top ] && echo $(TOP_FINAL_SUFFIX)); \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$$level/func.sdc constraints/$$level/bist.sdc constraints/$$level/shift.sdc $(HANDOFF)/$$level/; \
	done
	cp $(PART_RESULTS)/lmr_part.lef $(PART_RESULTS)/lmr_part_slow.lib $(PART_RESULTS)/lmr_part_typ.lib \
	  $(PART_RESULTS)/lmr_part_fast.lib $(HANDOFF)/lmr_part/
