# LEVEL CHECKS
# Static IR drop of the two levels summed per rail, and the balance of every
# scan chain in the design, from each level's sign-off run and chain report.
PART_SIGNOFF ?= build/signoff/lmr_part
TOP_SIGNOFF ?= build/signoff/lmr_top
PART_CHAINS ?= build/flow/reports/ihp-sg13g2/lmr_part/$(FLOW_VARIANT)/scan_chains.rpt
TOP_CHAINS ?= build/flow/reports/ihp-sg13g2/lmr_top/$(FLOW_VARIANT)/scan_chains.rpt
LEVELS_CHECK = python3 scripts/check_levels.py
LEVELS_OUT = build/levels

.PHONY: check-levels check-levels-part test-check-levels
check-levels:
	$(LEVELS_CHECK) --part-signoff $(PART_SIGNOFF) --part-chains $(PART_CHAINS) \
	  --top-signoff $(TOP_SIGNOFF) --top-chains $(TOP_CHAINS)

check-levels-part:
	$(LEVELS_CHECK) --part-only --part-signoff $(PART_SIGNOFF) --part-chains $(PART_CHAINS)

# Each case fails for its own fault alone: VDD at 1.40% in the partition and
# 1.70% in the top, and a top chain of 704 flops against 612.
levels_case = $(LEVELS_CHECK) --part-signoff tests/cases/$(1)/part --part-chains tests/cases/$(1)/part_chains.rpt \
  --top-signoff tests/cases/$(1)/top --top-chains tests/cases/$(1)/top_chains.rpt > $(LEVELS_OUT)/$(1).log; test $$? -eq 1

test-check-levels:
	mkdir -p $(LEVELS_OUT)
	$(call levels_case,levels_ir_over)
	grep -qx 'LEVEL CHECKS FAIL: IR drop on VDD 3.100% (lmr_part 1.400% + lmr_top 1.700%), over 3%' $(LEVELS_OUT)/levels_ir_over.log
	$(call levels_case,levels_chain_unbalanced)
	grep -qx 'LEVEL CHECKS FAIL: scan chains 612 to 704 flops, lmr_top chain 1 is 1.150 x lmr_top chain 0, over 1.10' \
	  $(LEVELS_OUT)/levels_chain_unbalanced.log
