# STRICT ANTENNA CHECK
# The kit's antenna deck, edited at run time so that a metal counts until a
# diffusion joins the net (scripts/antenna_strict.py). Sign-off's own decks
# pass a gate whose driver joins only on a higher metal, as at a hardened
# partition's edge, whose abstract has no antenna values.
ANTENNA_OUT = build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_STRICT = python3 scripts/antenna_strict.py --threads $(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-part antenna-strict-top test-antenna-strict
antenna-strict: antenna-strict-part antenna-strict-top

antenna-strict-part:
	mkdir -p $(ANTENNA_OUT)
	$(ANTENNA_STRICT) --gds $(PART_RESULTS)/6_final.gds --top lmr_part --out $(ANTENNA_OUT)/lmr_part \
	  | tee $(ANTENNA_OUT)/lmr_part.txt; test $${PIPESTATUS[0]} -eq 0

antenna-strict-top:
	mkdir -p $(ANTENNA_OUT)
	$(ANTENNA_STRICT) --gds $(TOP_FINAL_RESULTS)/6_final.gds --top lmr_top --out $(ANTENNA_OUT)/lmr_top \
	  | tee $(ANTENNA_OUT)/lmr_top.txt; test $${PIPESTATUS[0]} -eq 0

# One gate on a 900 um2 Metal1 plate that reaches its diode only on Metal2:
# the kit's deck leaves it unmarked (it reads the net as protected, limit
# 20,000, against a ratio of 13,938), and the strict check must fail it.
test-antenna-strict:
	mkdir -p $(ANTENNA_OUT)/case
	klayout -b -r tests/antenna/make_case.py -rd out=$(ANTENNA_OUT)/case/antenna_case.gds
	$(ANTENNA_STRICT) --gds $(ANTENNA_OUT)/case/antenna_case.gds --top antenna_case --out $(ANTENNA_OUT)/case \
	  > $(ANTENNA_OUT)/case.log; test $$? -eq 1
	grep -q '^  Ant.b_Metal1 ratio 13938.5 gate' $(ANTENNA_OUT)/case.log
	grep -q '^ANTENNA STRICT FAIL: 7 marker(s)' $(ANTENNA_OUT)/case.log
