SHELL := /bin/bash
.DEFAULT_GOAL := ci

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/flow.mk
include signoff/signoff.mk
include tests/bench/bench.mk
include tests/fourstate/fourstate.mk
include tests/levels/levels.mk

# CONTINUOUS INTEGRATION
# Sign-off's function checks and the partition's flow run side by side; the
# flow takes four cores and sign-off eight.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function: model-selftest
	$(MAKE) --no-print-directory lock-design-bench CI_CHECKS=lock,design,bench,coverage,mutants SIGNOFF_CORES=8
	$(MAKE) --no-print-directory fourstate test-fourstate test-check-levels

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
